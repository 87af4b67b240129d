set level $::env(ITREE_LEVEL)
set config_file [file join [file dirname [info script]] .. flow $level config.mk]

# TARGETS
# pins: edge, allowed layers and port patterns, in the order they are matched.
set targets {
    itree_bank {
        utilization 53.0
        max_layer M6
        supply_layer M6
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
foreach lef $::env(ITREE_LEFS) {
    read_lef $lef
}
read_def $::env(ITREE_DEF)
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
if {[dict get $target utilization] ne ""} {
    set goal [dict get $target utilization]
    check {abs($used - $goal) <= $utilization_tolerance} \
        "utilization [format %.1f $used]% (target $goal% within $utilization_tolerance points)"
} else {
    puts "INFO utilization [format %.1f $used]%"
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
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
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

# The loads that a net reaches through buffers and inverters, which repair may put into a chain.
proc reached {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[[$iterm getMTerm] getName] eq "A" && $output ne "NULL" && [llength [$inst getITerms]] <= 4
                && [$output getNet] ne "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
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
                set master [[$partition getMaster] getName]
                incr length [expr {[dict exists $partition_chains $master] ? [dict get $partition_chains $master] : 0}]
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
