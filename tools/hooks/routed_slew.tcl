# ROUTED SLEW MARGIN
# The repair on extracted wires, against the limit that the calling stage has set, keeping the
# stage's setup and hold margins.
repair_routed_timing -setup_margin 5 -hold_margin $::env(ITREE_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -slew_margin 0]
