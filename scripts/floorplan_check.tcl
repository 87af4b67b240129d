set level $::env(ITREE_LEVEL)
set config_file [file join [file dirname [info script]] .. flow $level config.mk]

# TARGETS
# pins: edge, allowed layers and port patterns, in the order they are matched.
set targets {
    itree_bank {
        utilization 53.0
        max_layer M6
        supply_layer M6
        supply_max_layer M6
        chains {clk 2}
        pins {
            south {M3 M5} {fill_data* wb_*}
            north {M3 M5} {*}
        }
    }
    itree_sched {
        utilization 48.0
        max_layer M6
        supply_layer M6
        supply_max_layer M6
        chains {clk 2}
        pins {
            south {M3 M5} {res_* wake_* buf_free upg_*}
            west {M4 M6} {*}
        }
    }
    itree {
        utilization {}
        max_layer M7
        supply_layer {}
        supply_max_layer M9
        chains {clk 10 ring_clk 1}
        pins {
            west {M4 M6} {chk_* gnt_*}
            south {M5 M7} {md_*}
            east {M4 M6} {mac_*}
            north {M5 M7} {ring_* *}
        }
    }
}
set target [dict get $targets $level]
set utilization_tolerance 2.0
set balance 0.10
set slvt_limit 28.0
set hold_limit 10.0

set failures 0
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
}

# FLOW SETTINGS
set settings [dict create]
set config [open $config_file]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

# DESIGN
# An input that is missing or cannot be read fails the check with the reason.
foreach file [list {*}$::env(ITREE_LEFS) $::env(ITREE_DEF)] {
    if {![file readable $file]} {
        puts "FAIL missing input $file"
        incr failures
    }
}
if {!$failures} {
    foreach lef $::env(ITREE_LEFS) {
        read_lef $lef
    }
    if {[catch {read_def $::env(ITREE_DEF)} message]} {
        puts "FAIL reading $::env(ITREE_DEF): $message"
        incr failures
    }
}
if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ROUTING LAYERS
check {[dict get $settings MAX_ROUTING_LAYER] eq [dict get $target max_layer]} \
    "signal routing stops at [dict get $settings MAX_ROUTING_LAYER] (target [dict get $target max_layer])"
set max_level [[[ord::get_db_tech] findLayer [dict get $target max_layer]] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $max_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
check {[llength $high_pins] == 0} "no signal pin above [dict get $target max_layer] ([llength $high_pins] found)"
if {[dict get $target supply_layer] ne ""} {
    set supply_layers {}
    foreach net {VDD VSS} {
        foreach bpin [[$block findBTerm $net] getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
    set supply_layers [lsort -unique $supply_layers]
    check {$supply_layers eq [list [dict get $target supply_layer]]} \
        "supply pins on [dict get $target supply_layer] (found $supply_layers)"
}

# ROUTED WIRING
# A via counts at its upper layer, so a via up to the layer above the limit is found like a wire
# on it. A placed layout has no wiring yet; a layout given as routed must have some.
set routed [expr {[info exists ::env(ITREE_ROUTED)] && $::env(ITREE_ROUTED)}]
set wired_nets 0
set high_nets 0
set highest 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired_nets
    set net_level 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } else {
            set layer [$decoder getLayer]
        }
        if {$layer ne "NULL"} {
            set net_level [expr {max($net_level, [$layer getRoutingLevel])}]
        }
    }
    set highest [expr {max($highest, $net_level)}]
    if {$net_level > $max_level} {
        incr high_nets
        if {$high_nets <= 5} {
            puts "INFO net [$net getName] is wired on [[[ord::get_db_tech] findRoutingLayer $net_level] getName]"
        }
    }
}
if {$wired_nets} {
    set highest_name [[[ord::get_db_tech] findRoutingLayer $highest] getName]
    check {$high_nets == 0} "signal wiring stops at [dict get $target max_layer] ($wired_nets nets wired up to $highest_name, $high_nets above)"
} elseif {$routed} {
    check 0 "routed layout has signal wiring (none found)"
} else {
    puts "INFO no signal wiring in the layout, so only the settings and pins give the signal layers"
}

# Special wiring belongs to the supply nets alone, and stops at the level's highest supply layer.
set supply_max_level [[[ord::get_db_tech] findLayer [dict get $target supply_max_layer]] getRoutingLevel]
set special_signal_nets {}
set supply_wiring_layers {}
set high_supply_shapes 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {!$supply} {
                lappend special_signal_nets [$net getName]
                continue
            }
            lappend supply_wiring_layers [$layer getName]
            if {[$layer getRoutingLevel] > $supply_max_level} {
                incr high_supply_shapes
            }
        }
    }
}
set special_signal_nets [lsort -unique $special_signal_nets]
check {[llength $special_signal_nets] == 0} \
    "special wiring on supply nets only ([llength $special_signal_nets] signal nets have some)"
check {$high_supply_shapes == 0} \
    "supply wiring stops at [dict get $target supply_max_layer] (layers [lsort -unique $supply_wiring_layers], $high_supply_shapes shapes above)"

# UTILIZATION
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set used [expr {100.0 * $area / $core_area}]
# The targets hold for the routed layout. The clock tree and hold repair added 2.0 points to the
# bank and 1.3 to the scheduler after placement (runs 033 and 039), so a placed layout may lie up to
# 3 points lower.
set tree_growth 3.0
if {[dict get $target utilization] ne ""} {
    set goal [dict get $target utilization]
    if {$routed} {
        check {abs($used - $goal) <= $utilization_tolerance} \
            "utilization [format %.1f $used]% (target $goal% within $utilization_tolerance points)"
    } else {
        check {$used >= $goal - $utilization_tolerance - $tree_growth && $used <= $goal + $utilization_tolerance} \
            "placed utilization [format %.1f $used]% (target $goal% in the routed layout, which adds up to $tree_growth points)"
    }
} else {
    puts "INFO utilization [format %.1f $used]%"
}

# THRESHOLD VOLTAGES
# The share counts standard cells. Fill, decap and tap cells are physical only and are left out,
# and so are the macros.
set logic_cells {}
foreach inst $cells {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend logic_cells $inst
    }
}
set slvt 0
foreach inst $logic_cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
if {[llength $logic_cells]} {
    set slvt_share [expr {100.0 * $slvt / [llength $logic_cells]}]
    check {$slvt_share <= $slvt_limit} \
        "SLVT share [format %.1f $slvt_share]% of [llength $logic_cells] standard cells (at most $slvt_limit%)"
} else {
    check 0 "layout has standard cells (none found)"
}

# HOLD BUFFERS
# Hold repair names each buffer that it inserts hold followed by a number. The share is taken of
# the same standard cells as above. Where the flow's logs are given, the layout may hold no more
# of them than repair reported. Later repair can remove or resize a few, and a renamed one cannot
# be told from a removed one, so each buffer that the layout lacks is counted again at the
# largest hold-buffer area.
set logic_area 0.0
set hold_area 0.0
set hold_count 0
set hold_largest 0.0
foreach inst $logic_cells {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    set logic_area [expr {$logic_area + $area}]
    if {[regexp {(^|[./])hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        set hold_largest [expr {max($hold_largest, $area)}]
        incr hold_count
    }
}
if {$logic_area > 0} {
    set hold_share [expr {100.0 * $hold_area / $logic_area}]
    check {$hold_share <= $hold_limit} \
        "hold buffers [format %.1f $hold_share]% of cell area ($hold_count buffers, [format %.1f $hold_area] of [format %.1f $logic_area] um2, at most $hold_limit%)"
}
if {[info exists ::env(ITREE_REPAIR_LOGS)]} {
    set reported 0
    foreach log $::env(ITREE_REPAIR_LOGS) {
        set channel [open $log]
        foreach line [split [read $channel] \n] {
            if {[regexp {Inserted (\d+) hold buffers} $line -> count]} {
                incr reported $count
            }
        }
        close $channel
    }
    check {$hold_count <= $reported} "$hold_count hold buffers in the layout, $reported inserted by repair in the logs"
    if {$logic_area > 0 && $hold_count < $reported} {
        set missing_area [expr {($reported - $hold_count) * $hold_largest}]
        set bound [expr {100.0 * ($hold_area + $missing_area) / $logic_area}]
        check {$bound <= $hold_limit} \
            "hold buffers at most [format %.1f $bound]% of cell area with the [expr {$reported - $hold_count}] that the layout lacks (at most $hold_limit%)"
    }
}

# SRAMS
# Orientation R0 or MY keeps the pins on a vertical edge. That edge must face a channel of at
# least 5 um inside the core, not the core boundary or another macro.
set halo_x [expr {[dict get $settings MACRO_ROWS_HALO_X] * $dbu}]
set halo_y [expr {[dict get $settings MACRO_ROWS_HALO_Y] * $dbu}]
set channel [expr {5.0 * $dbu}]
foreach inst $macros {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    check {$orient in {R0 MY}} "macro $name orientation $orient"
    if {$orient eq "MY"} {
        set front_lo [$box xMax]
        set front_hi [expr {[$box xMax] + $channel}]
    } else {
        set front_lo [expr {[$box xMin] - $channel}]
        set front_hi [$box xMin]
    }
    set open [expr {$front_lo >= [$core xMin] && $front_hi <= [$core xMax]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < $front_hi && [$other_box xMax] > $front_lo &&
            [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            set open 0
        }
    }
    check $open "macro $name pins face a channel"
}

# KEEP-OUTS
# No cell but a tap or an end cap lies within the row halo of a macro.
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMin] < [$macro_box xMax] + $halo_x &&
            [$box xMax] > [$macro_box xMin] - $halo_x &&
            [$box yMin] < [$macro_box yMax] + $halo_y &&
            [$box yMax] > [$macro_box yMin] - $halo_y} {
            incr intruders
            if {$intruders <= 5} {
                puts "INFO [$inst getName] lies in the keep-out of [$macro getName]"
            }
        }
    }
}
check {$intruders == 0} "no cell in the macro keep-outs ($intruders found)"

# PINS
proc edge_of {bterm die} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set best ""
    foreach {edge distance} $distances {
        if {$best eq "" || $distance < $nearest} {
            set best $edge
            set nearest $distance
        }
    }
    return $best
}

set per_edge [dict create]
set spans [dict create]
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
        check 0 "pin $name is placed"
        continue
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set edge [edge_of $bterm $die]
    dict incr per_edge $edge
    set box [[lindex [$bterm getBPins] 0] getBBox]
    dict lappend spans $edge [expr {$edge in {north south} ? [$box xMin] : [$box yMin]}]
    foreach {wanted layers patterns} [dict get $target pins] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {$matched} {
            if {$edge ne $wanted || $layer ni $layers} {
                incr misplaced
                if {$misplaced <= 10} {
                    puts "INFO pin $name is on the $edge edge in $layer, not the $wanted edge in $layers"
                }
            }
            break
        }
    }
}
check {$misplaced == 0} "pins on their edges and layers ($misplaced misplaced)"

# Pins per um of the stretch of edge that they take must leave every other track of the allowed
# layers free.
foreach {wanted layers patterns} [dict get $target pins] {
    if {![dict exists $per_edge $wanted]} {
        continue
    }
    set positions [dict get $spans $wanted]
    set length [expr {([tcl::mathfunc::max {*}$positions] - [tcl::mathfunc::min {*}$positions]) / $dbu + 1.0}]
    set capacity 0.0
    foreach layer $layers {
        set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / $dbu}]
        set capacity [expr {$capacity + $length / (2.0 * $pitch)}]
    }
    set count [dict get $per_edge $wanted]
    check {$count <= $capacity} "$count pins on [format %.1f $length] um of the $wanted edge, room for [expr {int($capacity)}] at two-track pitch"
}

# SCAN CHAINS
# A built tree puts many levels of buffers and gates between a flop and its clock port.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach pin {CLK A} {
                    if {[[$iterm getInst] findITerm $pin] ne "NULL"} {
                        set next [[[$iterm getInst] findITerm $pin] getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# The loads that a net reaches through buffers, delay cells and inverters (clock inverters among
# them), which repair may put into a chain.
proc reached {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[[$iterm getMTerm] getName] eq "A" && $output ne "NULL" && [llength [$inst getITerms]] <= 4
                && [$output getNet] ne "NULL" && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            lappend found {*}[reached [$output getNet]]
        } else {
            lappend found [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list port $bterm]
    }
    return $found
}

set scan_flops {}
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set partition_chains [expr {[info exists ::env(ITREE_PARTITION_CHAINS)] ? $::env(ITREE_PARTITION_CHAINS) : {}}]
set in_chain [dict create]
set lengths [dict create]
set index 0
foreach {clock count} [dict get $target chains] {
    for {set chain 0} {$chain < $count} {incr chain; incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set last ""
        set ok [expr {$net ne "NULL"}]
        set ends_at_port 0
        while {$ok} {
            set next ""
            foreach item [reached $net] {
                lassign $item kind load
                if {$kind eq "port"} {
                    if {[$load getName] eq "scan_out\[$index\]"} {
                        set ends_at_port 1
                    }
                } elseif {[[$load getMTerm] getName] eq "SI"} {
                    if {$next ne ""} {
                        set ok 0
                    }
                    set next [$load getInst]
                } elseif {[[[$load getInst] getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$load getMTerm] getName] -> pin]} {
                    set partition [$load getInst]
                }
            }
            if {$next eq "" && [info exists partition]} {
                set key "[[$partition getMaster] getName]:$pin"
                check {[dict exists $partition_chains $key]} "chain length of partition chain $key is known"
                incr length [expr {[dict exists $partition_chains $key] ? [dict get $partition_chains $key] : 0}]
                set net [[$partition findITerm "scan_out\[$pin\]"] getNet]
                unset partition
                set ok [expr {$net ne "NULL"}]
                continue
            }
            if {$next eq "" || $ends_at_port} {
                break
            }
            if {[dict exists $in_chain $next] || [clock_port $next] ne $clock} {
                set ok 0
                break
            }
            dict set in_chain $next $index
            incr length
            set last $next
            set net [[$next findITerm QN] getNet]
        }
        check {$ok && $ends_at_port && $length > 0} "chain $index on $clock: $length flops from scan_in\[$index\] to scan_out\[$index\]"
        check {$last eq "" || ![string match *first_stage* [$last getName]]} "chain $index does not end on a synchronizer's first stage"
        dict lappend lengths $clock $length
    }
}
check {[dict size $in_chain] == [llength $scan_flops]} \
    "every scan flop is in a chain ([dict size $in_chain] of [llength $scan_flops])"
dict for {clock counts} $lengths {
    set longest [tcl::mathfunc::max {*}$counts]
    set shortest [tcl::mathfunc::min {*}$counts]
    check {$longest <= (1.0 + $balance) * $shortest} "$clock chains balanced within [expr {int($balance * 100)}]% ($shortest to $longest)"
}

# OUTLINE AND CHANNELS
if {$level eq "itree"} {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    check {abs($ratio - 2.0) <= 0.02} "outline [format %.1f [expr {[$die dx] / $dbu}]] x [format %.1f [expr {[$die dy] / $dbu}]] um, ratio [format %.3f $ratio] with the long edge south"
    set partitions {}
    foreach inst $macros {
        if {[string match itree_* [[$inst getMaster] getName]]} {
            lappend partitions $inst
        }
    }
    foreach inst $partitions {
        set box [$inst getBBox]
        set gap ""
        foreach other $partitions {
            set other_box [$other getBBox]
            if {$other eq $inst} {
                continue
            }
            if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] && [$other_box xMin] >= [$box xMax]} {
                set width [expr {([$other_box xMin] - [$box xMax]) / $dbu}]
                if {$gap eq "" || $width < $gap} {
                    set gap $width
                }
            }
        }
        if {$gap ne ""} {
            check {$gap <= 12.0} "channel east of [$inst getName] is [format %.2f $gap] um (at most 12)"
        }
        set gap ""
        foreach other $partitions {
            set other_box [$other getBBox]
            if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] >= [$box yMax]} {
                set height [expr {([$other_box yMin] - [$box yMax]) / $dbu}]
                if {$gap eq "" || $height < $gap} {
                    set gap $height
                }
            }
        }
        if {$gap ne ""} {
            check {$gap <= 12.0} "channel north of [$inst getName] is [format %.2f $gap] um (at most 12)"
        }
    }
}

# BANDS
# The MAC pins stand at the east end of the south band, below the bank row, and the check and
# grant pins at the west end of the north band, above it.
if {$level eq "itree"} {
    set row_bottom [$die yMax]
    set row_top [$die yMin]
    foreach inst $partitions {
        if {[[$inst getMaster] getName] eq "itree_bank"} {
            set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
            set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
        }
    }
    set outside 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} {
            continue
        }
        set name [$bterm getName]
        set y [[[lindex [$bterm getBPins] 0] getBBox] yMax]
        if {([string match mac_* $name] && $y > $row_bottom) || ([regexp {^(chk|gnt)_} $name] && $y < $row_top)} {
            incr outside
        }
    }
    check {$outside == 0} "MAC pins in the south band and check and grant pins in the north band ($outside outside)"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
if {$failures} {
    exit 1
}
