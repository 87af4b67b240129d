include = "signoff/itree.limits.toml"
design = "design.json"

[files]
synth = "build/itree/synth/itree.v"
def = "build/itree/final.def"
gds = "build/itree/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/itree_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itree_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# PARTITIONS
[[macro]]
name = "itree_bank"
lef = "build/itree_bank/views/itree_bank.lef"
gds = "build/itree_bank/results/6_final.gds"
lib = { slow = "build/itree_bank/views/itree_bank_slow.lib", typical = "build/itree_bank/views/itree_bank_typical.lib", fast = "build/itree_bank/views/itree_bank_fast.lib" }

[[macro]]
name = "itree_sched"
lef = "build/itree_sched/views/itree_sched.lef"
gds = "build/itree_sched/results/6_final.gds"
lib = { slow = "build/itree_sched/views/itree_sched_slow.lib", typical = "build/itree_sched/views/itree_sched_typical.lib", fast = "build/itree_sched/views/itree_sched_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are chained through the partitions after the first placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.csr_req", "u_regs.csr_ack", "u_regs.err_copy_valid"]
reason = "request and acknowledge of the four-phase register handshake, and the valid of the error record copy, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.csr_register", "u_ring.csr_data"]
reason = "ring-side holding registers that stay still while the request is high; the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.err_copy_node"]
reason = "core-side copy of the error record that stays still while its valid is high; the ring side loads it only on the synchronized valid"

[[crossing]]
scheme = "reset"
from = ["por_n", "rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released through two-flop reset synchronizers"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "strap that is set before reset and does not change while the block runs"
