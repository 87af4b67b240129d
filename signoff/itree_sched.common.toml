design = "designs/itree_sched.json"

# REGISTER FILE
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are chained after the first placement; the RTL ties scan_out low"

# PORT BUDGETS
# The scheduler keeps 276.5 ps of the cycle at each port and the top 900 ps. The reset comes from a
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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["res_saturated", "res_tag[6]", "res_tag[7]", "res_tag[8]", "res_tag[9]", "res_tag[10]", "res_tag[11]", "res_tag[12]", "res_tag[13]", "res_tag[14]", "res_tag[15]", "res_tag[16]", "res_tag[17]", "res_tag[18]", "res_tag[19]"]
reason = "the scheduler takes the banks' whole result bus; it needs only the tag's entry and engine bits (5:0), and the saturation flag goes to the grant alone"
