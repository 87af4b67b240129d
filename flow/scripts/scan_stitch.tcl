# SCAN CHAIN STITCHING
# ITREE_SCAN_CHAINS lists each clock port with its number of chains. Where scan_in[i] already
# feeds a hardened partition, chain i runs through the partition first, and this level's flops
# are shared out so that the chains of one clock come out equally long. Each chain runs down the
# west half of its slice and back up the east half, so that it starts and ends near the north
# edge. A synchronizer's first stage is always followed by its own second stage, so that it
# feeds no other flop and ends no chain.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(2.16 * $dbu)}]
set partition_chains [expr {[info exists ::env(ITREE_PARTITION_CHAINS)] ? $::env(ITREE_PARTITION_CHAINS) : {}}]

proc flop_clock_port {inst} {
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

# The flop whose D input the given flop drives, through at most one inverter or buffer.
proc next_stage {inst} {
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[$load getMaster] getName]]} {
            return $load
        }
        set output [$load findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            foreach far [[$output getNet] getITerms] {
                if {[[$far getMTerm] getName] eq "D" && [string match SDFH* [[[$far getInst] getMaster] getName]]} {
                    return [$far getInst]
                }
            }
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 906 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The start of chain i: the scan_out pin of the partition that scan_in[i] feeds, or scan_in[i].
# Returns the net, the x of the start and the partition's chain length.
proc chain_head {block index partition_chains} {
    set net [port_net $block "scan_in\[$index\]"]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> pin]} {
            set out [$inst findITerm "scan_out\[$pin\]"]
            set out_net [$out getNet]
            if {$out_net eq "NULL"} {
                set out_net [odb::dbNet_create $block "[$inst getName]_scan_out_$pin"]
                $out connect $out_net
            }
            set master [[$inst getMaster] getName]
            set key "$master:$pin"
            if {![dict exists $partition_chains $key] || ![string is integer -strict [dict get $partition_chains $key]]} {
                utl::error FLW 912 "no length for chain $pin of partition $master in ITREE_PARTITION_CHAINS"
            }
            set length [dict get $partition_chains $key]
            return [list $out_net [lindex [centre $inst] 0] $length]
        }
    }
    return [list $net 0 0]
}

# An output port that the RTL ties low leaves its tie cell, which goes once nothing else reads it.
proc free_output {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    if {[llength [$net getBTerms]] == 0} {
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            odb::dbNet_destroy $net
            foreach driver $drivers {
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
        }
    }
}

# CHAINS
set index 0
foreach {clock count} $::env(ITREE_SCAN_CHAINS) {

    # Flops of this clock, each first stage with its second stage.
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [flop_clock_port $inst] eq $clock} {
            lappend flops $inst
        }
    }
    set follower [dict create]
    set followed {}
    foreach inst $flops {
        if {[string match *first_stage* [$inst getName]]} {
            set second [next_stage $inst]
            if {$second eq ""} {
                utl::error FLW 905 "synchronizer [$inst getName] has no second stage"
            }
            dict set follower $inst $second
            lappend followed $second
        }
    }
    set placed {}
    foreach inst $flops {
        if {$inst ni $followed} {
            lassign [centre $inst] x y
            lappend placed [list $inst $x $y]
        }
    }
    set placed [lsort -integer -index 1 $placed]

    # Heads, from west to east, and the share of flops that evens out the chain lengths.
    set heads {}
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        lassign [chain_head $block [expr {$index + $chain}] $partition_chains] net x length
        lappend heads [list [expr {$index + $chain}] $net $x $length]
        incr total $length
    }
    set heads [lsort -integer -index 2 $heads]
    set target [expr {double($total) / $count}]
    set wanted {}
    foreach head $heads {
        lappend wanted [expr {max(0.0, $target - [lindex $head 3])}]
    }
    set scale [expr {[llength $placed] / max(1.0, [tcl::mathop::+ {*}$wanted])}]

    set start 0
    set last_chain [expr {[llength $heads] - 1}]
    foreach head $heads size $wanted position [lsearch -all $heads *] {
        lassign $head chain_index previous
        set stop [expr {$position == $last_chain ? [llength $placed] : $start + round($size * $scale)}]
        set slice [lrange $placed $start [expr {$stop - 1}]]
        set start $stop

        set half [expr {[llength $slice] / 2}]
        set order {}
        foreach part [list [lrange $slice 0 [expr {$half - 1}]] [lrange $slice $half end]] direction {down up} {
            set rows [dict create]
            foreach item $part {
                dict lappend rows [expr {[lindex $item 2] / $band}] $item
            }
            set keys [lsort -integer [dict keys $rows]]
            if {$direction eq "down"} {
                set keys [lreverse $keys]
            }
            set east 0
            foreach key $keys {
                set row [lsort -integer -index 1 [dict get $rows $key]]
                if {$east} {
                    set row [lreverse $row]
                }
                foreach item $row {
                    lappend order [lindex $item 0]
                    if {[dict exists $follower [lindex $item 0]]} {
                        lappend order [dict get $follower [lindex $item 0]]
                    }
                }
                set east [expr {!$east}]
            }
        }

        # A chain ends near the north edge, where the scan pins are, but registers that are later
        # fenced into the south band would take the last flop 300 um away from its pin. The last
        # flop of the order that stays is moved to the end.
        if {[info exists ::env(ITREE_SCAN_TAIL_AVOID)]} {
            for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
                set inst [lindex $order $position]
                set name [$inst getName]
                set avoid [expr {[dict exists $follower $inst] || $inst in $followed}]
                foreach pattern $::env(ITREE_SCAN_TAIL_AVOID) {
                    if {[string match $pattern $name]} {
                        set avoid 1
                    }
                }
                if {!$avoid} {
                    set order [concat [lreplace $order $position $position] [list $inst]]
                    break
                }
            }
        }

        # WIRING
        foreach inst $order {
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} {
                $scan_input disconnect
            }
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $previous
            }
        }
        free_output $block "scan_out\[$chain_index\]"
        [$block findBTerm "scan_out\[$chain_index\]"] connect $previous
        utl::info FLW 907 "chain $chain_index on $clock: [llength $order] flops of this level, [lindex $head 3] in its partition"
    }
    incr index $count
}
