# ECO REPAIR
# Slew, capacitance and setup are repaired first on the extracted wires against the revision's
# limits, and the changed nets are routed again. Hold gets its own repair only where it misses
# the margin, because the repair otherwise pads every narrow endpoint, which here took 1,324
# buffers on a partition whose hold already met the margin. The clock tree is kept out by
# dont_touch.
set repair_args [list -setup_margin $::env(ITREE_ECO_SETUP_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -slew_margin $::env(ITREE_ECO_SLEW_MARGIN)]]
repair_routed_timing -skip_hold {*}$repair_args
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set hold [sta::worst_slack -min]
utl::info FLW 946 "hold slack after the limit repair: [format %.1f $hold] ps"
if {$hold < $::env(ITREE_ECO_HOLD_MARGIN)} {
    repair_routed_timing -hold_margin $::env(ITREE_ECO_HOLD_MARGIN) {*}$repair_args
}
