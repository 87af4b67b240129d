include = ["signoff/itree_bank.limits.toml", "signoff/itree_bank.common.toml"]
name = "itree_bank_eco"

[files]
synth = "build/itree_bank/synth/itree_bank.v"
def = "build/itree_bank_eco/final.def"
gds = "build/itree_bank_eco/results/6_final.gds"

# NEXT STEPPING
# The revision's own constraints add a 10 ps hold uncertainty and an 80 ps transition limit to
# the base revision's, and the layout is the base revision's routed database changed by ECO.
[[timing.clock]]
name = ["clk"]
uncertainty_ns = [0.010, 0.035]

[frozen]
start = "build/itree_bank/final.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "the next stepping's rules are met by an ECO on the routed base revision, in which the clock tree, macros, outline and pins stay as they are and standard cells are only resized, added or moved"

[[goal]]
figure = "touched_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 5.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/eco/itree_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/itree_bank_shift.sdc"]
