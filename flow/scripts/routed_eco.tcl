# ROUTED ECO
# The last misses of the routed database are mended here, on that database, and only the changed
# nets are routed again. The result is written as the fill stage's database, from which the final
# stage and the GDS follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_final.spef
}

# The port budgets count from the mean clock arrival, which the constraints measure when they are
# read. Read before the tree was propagated, they took an arbitrary register as the reference, and
# this stage then saw no hold miss at output ports that the final report showed. They are read
# again on the propagated tree and the extracted wires.
set ::clock_tree_built 1
source $::env(ITREE_FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set nets {}
remove_fillers
global_route -start_incremental

proc signal_nets {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# PORT BUFFERS
# Timing repair can leave an input port meeting logic directly: at the top, repair after the tree
# took out the input buffer of ring_rst_n, and in the scheduler, repair at placement hung an AND-OR
# gate on op_ready beside its buffer. Every port needs a buffer between it and its logic. An input
# port that meets anything but a buffer gets one at the port, placed in the nearest free site.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set logic {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match {BUF*} $master] && ![string match {HB*} $master]} {
            lappend logic [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
                -filter "name == [[$iterm getMTerm] getName]"]
        }
    }
    if {![llength $logic]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set name port_buffer_[llength $port_buffers]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $logic \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
    lappend port_buffers [$bterm getName]
    lappend nets [$net getName]
}
if {[llength $port_buffers]} {
    set moved {}
    foreach inst [$block getInsts] {
        if {[string match port_buffer_* [$inst getName]]} {
            lappend touched [$inst getName]
            set nets [concat $nets [signal_nets $inst]]
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend moved $inst
        }
    }
    detailed_placement
    foreach inst $moved {
        $inst setPlacementStatus PLACED
    }
}
utl::info FLW 931 "[llength $port_buffers] input ports given a buffer: $port_buffers"

# HOLD BUFFER TRIM
# Hold repair pads each path against the port budgets as they stand at its stage, and on the
# routed top a scan output kept six hold buffers (270 ps at SS) while the hold slack through them
# was 85 ps at FF, so flat timing missed setup by 20 ps there. On every path that keeps less setup
# slack than the goal, hold buffers are taken out, the slowest first, while the hold slack through
# each stays above the margin.
if {[info exists ::env(ITREE_TRIM_SETUP_GOAL)]} {
    set goal $::env(ITREE_TRIM_SETUP_GOAL)
    set keep $::env(ITREE_TRIM_HOLD_KEEP)

    proc pin_delay {buffer kind} {
        set delay 0.0
        foreach edge {rise fall} {
            set in [get_property [get_pins $buffer/A] arrival_${kind}_$edge]
            set out [get_property [get_pins $buffer/Y] arrival_${kind}_$edge]
            if {$in ne "" && $out ne ""} {
                set delay [expr {max($delay, $out - $in)}]
            }
        }
        return $delay
    }

    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $goal -group_path_count 2000 \
            -endpoint_path_count 1 -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
            if {[regexp {^(hold[0-9]+)/Y$} [get_full_name $pin] -> buffer] && $buffer ni $candidates} {
                lappend candidates $buffer
            }
        }
    }

    # Slowest first, so that the fewest cells change.
    set ordered {}
    foreach buffer $candidates {
        lappend ordered [list $buffer [pin_delay $buffer max]]
    }
    set trimmed 0
    foreach entry [lsort -real -decreasing -index 1 $ordered] {
        set buffer [lindex $entry 0]
        set pin [get_pins $buffer/Y]
        if {[get_property $pin slack_max] >= $goal} {
            continue
        }
        if {[get_property $pin slack_min] - [pin_delay $buffer min] < $keep} {
            continue
        }
        set nets [concat $nets [signal_nets [$block findInst $buffer]]]
        remove_buffers [list $buffer]
        lappend touched $buffer
        incr trimmed
    }
    utl::info FLW 930 "$trimmed of [llength $candidates] hold buffers on paths under $goal ps of setup slack taken out"
}

# ROUTE THE CHANGED NETS
foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
# SLEW MARGIN ON THE ROUTED WIRES
# The earlier stages keep slews 20% under the 100 ps limit, but only on their estimates. On the
# routed wires of the new top, 1,471 pins read over 80 ps at SS, and the revision for the next
# stepping, whose limit is 80 ps and whose ECO may touch 5% of the instances, needed 6.6% to mend
# them. The routed repair therefore brings the slews under the level's margin on extracted wires,
# routing and extracting again after each round, with the limit held at that margin for the
# repair alone and the clock tree kept out. A repair of this kind that legalized its buffers
# with every other cell held left 91 pins over 100 ps in sign-off, on buffers moved far from
# their nets.
if {[info exists ::env(ITREE_ROUTED_SLEW_MARGIN)]} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set clock_parts {}
    foreach pin [get_pins -hierarchical *] {
        if {[sta::is_clock $pin] && [get_property $pin direction] eq "output"} {
            set cell [get_property [$pin instance] liberty_cell]
            if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                lappend clock_parts [$pin instance] [get_nets -of_objects $pin]
            }
        }
    }
    set_dont_touch $clock_parts
    set_max_transition [expr {100.0 * (1.0 - $::env(ITREE_ROUTED_SLEW_MARGIN) / 100.0)}] [current_design]
    source $::env(ITREE_ROUTED_SLEW_REPAIR)
    set_max_transition 100 [current_design]
    unset_dont_touch $clock_parts
    set repaired 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}
            && (![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName])} {
            lappend touched $name
            incr repaired
        }
    }
    utl::info FLW 933 "$repaired instances added or resized for the routed slew margin"
}

filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 932 "[llength $touched] instances touched: [lsort $touched]"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
