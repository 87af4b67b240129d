include = ["signoff/itree.limits.toml", "signoff/itree.common.toml"]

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
