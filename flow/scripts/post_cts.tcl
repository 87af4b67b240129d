# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which is known only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(ITREE_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
