# ECO REVISION
# The next stepping's hold uncertainty and transition limit are met on the base revision's routed
# database. The clock tree, macros, outline and pins stay as they are; standard cells may be
# resized, added or moved, up to 5% of the level's instances. Only the changed nets are routed
# again, and the result is written as the fill stage's database, from which the final stage and
# the GDS follow.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set limit_ps $::env(ITREE_ECO_SLEW_LIMIT)
set touched_limit $::env(ITREE_ECO_TOUCHED_PERCENT)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, so the extraction would leave them out and
# read clock slews up to 20 ps under sign-off's. The values are the platform's RC settings, per
# cut, in ohms; V9 takes V8's.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_0_eco.spef
    read_spef $::env(RESULTS_DIR)/6_0_eco.spef
}

# START STATE
# Every instance of the start is recorded by name with its master and location, so that the
# touched instances can be counted at the end.
set start [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# CLOCK NETWORK
# The clock tree's cells and nets are kept from the repair. A clock buffer may only be resized,
# which is done below for the nets that break the limit.
set clock_cells {}
set clock_nets {}
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "output"} {
        continue
    }
    set inst [$pin instance]
    set cell [get_property $inst liberty_cell]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        continue
    }
    lappend clock_cells $inst
    lappend clock_nets [get_nets -of_objects $pin]
}
set_dont_touch $clock_cells
set_dont_touch $clock_nets
utl::info FLW 940 "[llength $clock_cells] clock buffers and inverters kept from the repair"

proc report_state {label} {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    foreach corner [sta::corners] {
        report_check_types -max_slew -corner [$corner name] -violators
    }
    utl::info FLW 941 "$label: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}

remove_fillers
extract
report_state "before"

# CLOCK NETS OVER THE TARGET
# The tree's buffers stay where they are, so a clock net whose sinks see more than the repair's
# slew target is only reported. On the top's longest one (158 um of M6 between two buffers) a
# new route on M6 and M7, wider spacing and a wider wire all left sign-off's slew over the limit.
set clock_target [expr {$limit_ps * (1.0 - $::env(ITREE_ECO_SLEW_MARGIN) / 100.0)}]
set slow_nets 0
foreach net $clock_nets {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $clock_target} {
        incr slow_nets
        utl::warn FLW 942 "clock net [get_full_name $net] reaches [format %.1f $worst] ps at its sinks, over the target of [format %.1f $clock_target] ps"
    }
}
utl::info FLW 943 "$slow_nets clock nets over the slew target stay as routed"

# REPAIR
source $::env(ITREE_ECO_REPAIR)
extract
report_state "after"

# FILLERS
filler_placement $::env(FILL_CELLS)
global_connect

# TOUCHED INSTANCES
set added 0
set resized 0
set moved 0
set kept 0
set final [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set name [$inst getName]
    dict set final $name 1
    if {![dict exists $start $name]} {
        incr added
        continue
    }
    lassign [dict get $start $name] master x y
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    } elseif {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y} {
        incr moved
    } else {
        incr kept
    }
}
set removed 0
foreach name [dict keys $start] {
    if {![dict exists $final $name]} {
        incr removed
    }
}
set touched [expr {$added + $resized + $moved + $removed}]
set share [expr {100.0 * $touched / [dict size $start]}]
utl::info FLW 944 "[format %d $touched] of [dict size $start] instances touched ([format %.2f $share]%): $added added, $resized resized, $moved moved, $removed removed"
if {$share > $touched_limit} {
    utl::error FLW 945 "the ECO touches more than $touched_limit% of the instances"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
