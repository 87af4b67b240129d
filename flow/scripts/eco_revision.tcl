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
set tech [ord::get_db_tech]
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

# The port budgets count from the mean clock arrival, which the constraints measure when they are
# read. load_design read them before the wires were extracted, so they took another register as
# the reference. The repair then downsized the three buffers ahead of the top's chk_ready, which
# missed its output budget by 28.7 ps at SS once the budgets were read on the extracted wires. They
# are read again here on the propagated tree and the extracted wires.
source $::env(ITREE_FLOW_SDC)
set_propagated_clock [all_clocks]
report_state "before"

# CLOCK NETS OVER THE TARGET
# The tree's buffers stay where they are, so a clock net whose sinks see more than the repair's
# slew target is only reported. On the top's longest one (158 um of M6 between two buffers) a
# new route on M6 and M7, wider spacing and a wider wire all left sign-off's slew over the limit,
# and the tracks beside its run are cleared below.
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

# CLOCK RUN NEIGHBOURS
# Sign-off's extraction keeps a long straight wire as one resistor with its coupling on the far
# node, so a clock run beside long signal wires reads far more slew there than here (95.9 ps in
# sign-off run 076 against 72.4 ps here, on the top's 158 um run of M6). Signal wires are kept
# 0.112 to 0.24 um off the centre line of every straight clock run longer than
# ITREE_ECO_CLEAR_LENGTH um by routing obstructions, which leave out other clock wires, and the
# nets that used those tracks are routed again. The obstructions stay through the repair, so that
# its new routes keep off the tracks too.
set clear_length $::env(ITREE_ECO_CLEAR_LENGTH)
set obstructions {}
if {$clear_length > 0} {
    set dbu [$block getDbUnitsPerMicron]
    set near [expr {round(0.112 * $dbu)}]
    set far [expr {round(0.24 * $dbu)}]

    # Shapes of a net's wire as {layers xmin ymin xmax ymax}, with both layers of a via
    proc wire_shapes {net} {
        set shapes {}
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            return $shapes
        }
        $::shape_iterator begin $wire
        while {[$::shape_iterator next $::shape]} {
            if {[$::shape isVia]} {
                set via [$::shape getTechVia]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$::shape getTechLayer] getName]]
            }
            lappend shapes [list $layers [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
        }
        return $shapes
    }
    set ::shape_iterator [odb::dbWireShapeItr]
    set ::shape [odb::dbShape]
    set clock_shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
            foreach item [wire_shapes $net] {
                lappend clock_shapes [list $net {*}$item]
            }
        }
    }

    # Bands on both sides of each long run
    set bands {}
    foreach item $clock_shapes {
        lassign $item net layers x0 y0 x1 y1
        if {[llength $layers] != 1} {
            continue
        }
        set layer [$tech findLayer [lindex $layers 0]]
        if {[$layer getDirection] eq "HORIZONTAL" && $x1 - $x0 >= $clear_length * $dbu} {
            set centre [expr {($y0 + $y1) / 2}]
            lappend bands [list $layer H $x0 [expr {$centre + $near}] $x1 [expr {$centre + $far}]]
            lappend bands [list $layer H $x0 [expr {$centre - $far}] $x1 [expr {$centre - $near}]]
        } elseif {[$layer getDirection] eq "VERTICAL" && $y1 - $y0 >= $clear_length * $dbu} {
            set centre [expr {($x0 + $x1) / 2}]
            lappend bands [list $layer V [expr {$centre + $near}] $y0 [expr {$centre + $far}] $y1]
            lappend bands [list $layer V [expr {$centre - $far}] $y0 [expr {$centre - $near}] $y1]
        }
    }

    # Clock wires in a band or within $spacing of it split the band, with $near on each side,
    # since the router would otherwise move them off the obstruction
    set spacing [expr {round(0.08 * $dbu)}]
    foreach band $bands {
        lassign $band layer direction x0 y0 x1 y1
        set pieces [list [expr {$direction eq "H" ? [list $x0 $x1] : [list $y0 $y1]}]]
        if {$direction eq "H"} {
            set reach [list $x0 [expr {$y0 - $spacing}] $x1 [expr {$y1 + $spacing}]]
        } else {
            set reach [list [expr {$x0 - $spacing}] $y0 [expr {$x1 + $spacing}] $y1]
        }
        lassign $reach rx0 ry0 rx1 ry1
        foreach item $clock_shapes {
            lassign $item net layers sx0 sy0 sx1 sy1
            if {[$layer getName] ni $layers || $sx1 <= $rx0 || $sx0 >= $rx1 || $sy1 <= $ry0 || $sy0 >= $ry1} {
                continue
            }
            if {$direction eq "H"} {
                set cut [list [expr {$sx0 - $near}] [expr {$sx1 + $near}]]
            } else {
                set cut [list [expr {$sy0 - $near}] [expr {$sy1 + $near}]]
            }
            set kept {}
            foreach piece $pieces {
                lassign $piece low high
                if {[lindex $cut 0] > $low} {
                    lappend kept [list $low [expr {min($high, [lindex $cut 0])}]]
                }
                if {[lindex $cut 1] < $high} {
                    lappend kept [list [expr {max($low, [lindex $cut 1])}] $high]
                }
            }
            set pieces $kept
        }
        foreach piece $pieces {
            lassign $piece low high
            if {$high - $low < $dbu} {
                continue
            }
            if {$direction eq "H"} {
                lappend obstructions [odb::dbObstruction_create $block $layer $low $y0 $high $y1]
            } else {
                lappend obstructions [odb::dbObstruction_create $block $layer $x0 $low $x1 $high]
            }
        }
    }

    # Signal nets with metal in an obstruction
    set boxes {}
    foreach obstruction $obstructions {
        set box [$obstruction getBBox]
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set moved_nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach item [wire_shapes $net] {
            lassign $item layers sx0 sy0 sx1 sy1
            foreach box $boxes {
                lassign $box layer_name bx0 by0 bx1 by1
                if {$layer_name in $layers && $sx1 > $bx0 && $sx0 < $bx1 && $sy1 > $by0 && $sy0 < $by1} {
                    dict set moved_nets [$net getName] $net
                }
            }
        }
    }
    utl::info FLW 947 "[expr {[llength $bands] / 2}] clock runs over $clear_length um, [llength $obstructions] obstructions, [dict size $moved_nets] signal nets routed again"

    global_route -start_incremental
    dict for {name net} $moved_nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS_DIR)/6_0_eco_neighbours_drc.rpt
    dict for {name net} $moved_nets {
        if {[$net getWire] eq "NULL"} {
            utl::error FLW 948 "net $name was not routed again"
        }
    }
    extract
    report_state "clock runs cleared"
}

# REPAIR
source $::env(ITREE_ECO_REPAIR)
extract
report_state "after"

foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}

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
