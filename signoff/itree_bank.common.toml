design = "designs/itree_bank.json"

# SRAMS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are chained after the first placement; the RTL ties scan_out low"

# PORT BUDGETS
# The bank keeps 276.5 ps of the cycle at each port and the top 900 ps. The reset comes from a
# top register beside the pin and takes 300 ps of the top's share.
[[timing.port]]
name = ["rst"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
