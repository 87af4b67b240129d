include = ["signoff/itree.limits.toml", "signoff/itree.common.toml"]
name = "itree_eco"

[files]
synth = "build/itree/synth/itree.v"
def = "build/itree_eco/final.def"
gds = "build/itree_eco/results/6_final.gds"

# NEXT STEPPING
# The revision's own constraints add a 10 ps hold uncertainty and an 80 ps transition limit to
# the base revision's, and the layout is the base revision's routed database changed by ECO.
[[timing.clock]]
name = ["clk", "ring_clk"]
uncertainty_ns = [0.010, 0.035]

[frozen]
start = "build/itree/final.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "the next stepping's rules are met by an ECO on the routed base revision, in which the clock tree, macros, outline and pins stay as they are and standard cells are only resized, added or moved"

[[goal]]
figure = "touched_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 5.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/eco/itree_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/itree_shift.sdc"]

# PARTITIONS
[[macro]]
name = "itree_bank"
lef = "build/itree_bank_eco/views/itree_bank.lef"
gds = "build/itree_bank_eco/results/6_final.gds"
lib = { slow = "build/itree_bank_eco/views/itree_bank_slow.lib", typical = "build/itree_bank_eco/views/itree_bank_typical.lib", fast = "build/itree_bank_eco/views/itree_bank_fast.lib" }
report = "build/signoff/itree_bank_eco/report.json"

[[macro]]
name = "itree_sched"
lef = "build/itree_sched_eco/views/itree_sched.lef"
gds = "build/itree_sched_eco/results/6_final.gds"
lib = { slow = "build/itree_sched_eco/views/itree_sched_slow.lib", typical = "build/itree_sched_eco/views/itree_sched_typical.lib", fast = "build/itree_sched_eco/views/itree_sched_fast.lib" }
report = "build/signoff/itree_sched_eco/report.json"
