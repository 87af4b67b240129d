# PLACED TIMING REPORT
# Times a database at the slow and fast corners with placement parasitics, or with the routed
# layout's own when a SPEF is given, and ideal clocks unless the tree is built, and counts cells, thresholds and utilization. Setup slack comes from the slow corner, hold from
# the fast one.

define_corners slow fast
foreach library $::env(ITREE_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(ITREE_FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ITREE_ODB)

# Behind a built tree the clocks are propagated, and port budgets count from their mean arrival.
set tree [expr {[info exists ::env(ITREE_CLOCK_TREE)] && $::env(ITREE_CLOCK_TREE)}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(ITREE_SDC)
if {$tree} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ITREE_SPEF)]} {
    read_spef -corner slow $::env(ITREE_SPEF)
    read_spef -corner fast $::env(ITREE_SPEF)
} else {
    estimate_parasitics -placement
}

set report $::env(ITREE_REPORT)
close [open $report w]

# TIMING
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [sta::find_instance [$inst getName]]
    }
}

foreach {label from to} [list \
        "register to register" [all_registers] [all_registers -data_pins] \
        "input to register" [all_inputs] [all_registers -data_pins] \
        "register to output" [all_registers] [all_outputs] \
        "SRAM to register" $macros [all_registers -data_pins]] {
    set out [open $report a]
    puts $out "\n==== $label"
    close $out
    report_checks -scenes slow -path_delay max -from $from -to $to -group_path_count 3 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $report
}
report_checks -scenes slow -path_delay max -group_path_count 60 -format end -digits 1 >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
check_setup -verbose -unconstrained_endpoints >> $report

# CELLS
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0
set macro_area 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set out [open $report a]
puts $out "cells $cells (taps and fill aside; taps count in the area), SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%"
puts $out "cell area [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2, core [format %.1f $core_area] um2"
puts $out "utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"
close $out
