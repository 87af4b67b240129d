# ROUTED REPAIR
# Placement estimates miss the detours of the routed wires, and one weak driver in front of a
# large inverter broke the slew limit only after routing. Slew, capacitance, setup and hold are
# repaired once more on the extracted wires, with the margins that the earlier stages keep, and
# the changed nets are routed again.
repair_routed_timing -setup_margin 5 -hold_margin $::env(ITREE_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -slew_margin $::env(ITREE_SLEW_MARGIN)]
