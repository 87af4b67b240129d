include = ["signoff/itree_sched.limits.toml", "signoff/itree_sched.common.toml"]

[files]
synth = "build/itree_sched/synth/itree_sched.v"
def = "build/itree_sched/final.def"
gds = "build/itree_sched/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/itree_sched_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itree_sched_shift.sdc"]
