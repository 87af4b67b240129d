# PARTITION VIEWS
# One session writes one corner's timing view, because with several corners loaded every view
# gets the slow clock-to-output. The constraints are read without their driving cells, which the
# top replaces with its own.
set corner $::env(ITREE_CORNER)
foreach library $::env(ITREE_LIBS) {
    read_liberty $library
}
read_db $::env(ITREE_ODB)
set ::env(ITREE_NO_DRIVERS) 1

# A routed partition is timed behind its clock tree with its extracted wires, a placed one with
# ideal clocks and estimated wires.
if {[info exists ::env(ITREE_SPEF)]} {
    set ::clock_tree_built 1
    read_sdc $::env(ITREE_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(ITREE_SPEF)
} else {
    read_sdc $::env(ITREE_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# write_timing_model counts the source latency into the model.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(ITREE_LEVEL)_$corner $::env(ITREE_VIEWS)/$::env(ITREE_LEVEL)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ITREE_VIEWS)/$::env(ITREE_LEVEL).lef
}
