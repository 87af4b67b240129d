include = ["signoff/itree_bank.limits.toml", "signoff/itree_bank.common.toml"]

[files]
synth = "build/itree_bank/synth/itree_bank.v"
def = "build/itree_bank/final.def"
gds = "build/itree_bank/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/itree_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itree_bank_shift.sdc"]
