# BAND REGISTERS
# Every signal between the north and south bands is registered at both ends, so that a whole
# cycle covers the trip past the banks. Wire length alone does not tell the placer which band a
# register and its logic belong to. It has left crossing registers in the bank row's channels and
# pulled whole slices of the south band's buses up the side channels, and a register moved back
# alone leaves its logic behind. After global placement each unit's registers, and the logic whose
# registers and pins all lie on one side, are therefore fenced into their band, and placement runs
# again from the present places. Logic between the bands goes with the side that drives it, so
# that merges and compares (such as the OR of the five result copies) narrow a bus before it
# crosses, or else with the side that it drives. The fences are removed afterwards, so that repair and
# legalization can use the bank row. The MAC port's registers and the logic between them and the
# MAC pins stand at the east end of the south band, since mac_req_ready must reach them within
# the port budget. The por_n synchronizer of the link and MAC ports and their registered stop
# stand in the middle of the south band, between the link and the MAC port, which both take
# their outputs within a cycle.
# The hook runs inside a procedure, so names used by the procedures are global.

set ::north_units {u_intake u_router u_root u_result u_direct u_regs u_ring u_reset_ctrl copy_}
set ::south_units {u_fetch u_writeback u_link u_mac_port}
set ::port_resets {u_reset_ctrl.u_por_port_sync* u_reset_ctrl.quiesce_hold*}
set ::static_ports {clk ring_clk por_n rst_n ring_rst_n ring_node_id* scan_*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bank [[$block findInst u_bank0] getBBox]
set halo [expr {round(2.16 * $dbu)}]
set north_bottom [expr {[$bank yMax] + $halo}]
set south_top [expr {[$bank yMin] - $halo}]
set ::middle_y [expr {([$bank yMin] + [$bank yMax]) / 2}]
set ::east_edge [$core xMax]
set mac_width [expr {round(30.0 * $dbu)}]
set mac_west [expr {[$core xMax] - $mac_width}]
set mac_step [expr {round(2.7 * $dbu)}]

# The beat select's copy of the frame state steers the 256-bit select over the buffers' messages,
# so it stands in the south band beside the select, and only the beat goes to the east end.
set ::beat_select_registers {u_mac_port.beat_select*}

# Side bits: 1 north band, 2 south band, 4 MAC port at the east end of the south band
proc unit_side {name} {
    foreach pattern $::beat_select_registers {
        if {[string match $pattern $name]} {
            return 2
        }
    }
    if {[string match "u_mac_port*" $name]} {
        return 4
    }
    foreach pattern $::port_resets {
        if {[string match $pattern $name]} {
            return 2
        }
    }
    foreach unit $::north_units {
        if {[string match "${unit}*" $name]} {
            return 1
        }
    }
    foreach unit $::south_units {
        if {[string match "${unit}*" $name]} {
            return 2
        }
    }
    return 0
}

proc point_side {x y} {
    if {$x >= $::east_edge} {
        return 4
    }
    expr {$y > $::middle_y ? 1 : 2}
}

proc port_side {bterm} {
    foreach pattern $::static_ports {
        if {[string match $pattern [$bterm getName]]} {
            return 0
        }
    }
    set box [$bterm getBBox]
    point_side [$box xMax] [$box yMin]
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [string match ICG* [$master getName]]}
}

proc clamp {value low high} {
    expr {min(max($value, $low), $high)}
}

# Sides of the registers, pins and partition pins that drive a net, through logic
array set ::drivers {}
proc driver_sides {net} {
    set id [$net getId]
    if {[info exists ::drivers($id)]} {
        return $::drivers($id)
    }
    set ::drivers($id) 0
    set sides 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set sides [expr {$sides | [port_side $bterm]}]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found x y
            set sides [expr {$sides | [point_side 0 $y]}]
        } elseif {[is_register $inst]} {
            set sides [expr {$sides | [unit_side [$inst getName]]}]
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set sides [expr {$sides | [driver_sides [$input getNet]]}]
                }
            }
        }
    }
    set ::drivers($id) $sides
    return $sides
}

# Sides of the registers, pins and partition pins that a net reaches, through logic
array set ::loads {}
proc load_sides {net} {
    set id [$net getId]
    if {[info exists ::loads($id)]} {
        return $::loads($id)
    }
    set ::loads($id) 0
    set sides 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            set sides [expr {$sides | [port_side $bterm]}]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found x y
            set sides [expr {$sides | [point_side 0 $y]}]
        } elseif {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] in {D ENA}} {
                set sides [expr {$sides | [unit_side [$inst getName]]}]
            }
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set sides [expr {$sides | [load_sides [$output getNet]]}]
                }
            }
        }
    }
    set ::loads($id) $sides
    return $sides
}

# A register whose data comes straight from a pin, or whose output goes straight to one, is left
# where placement put it beside that pin.
proc at_port {inst} {
    foreach pin {D QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach net [concat [list [$iterm getNet]] [port_buffer_nets [$iterm getNet]]] {
            if {[llength [$net getBTerms]] > 0} {
                return 1
            }
        }
    }
    return 0
}

# Nets on the far side of the one-input cells on a net, such as the buffers at the ports
proc port_buffer_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[$cell isFixed] || [[$cell getMaster] isBlock] || [is_register $cell]} {
            continue
        }
        set inputs 0
        set outputs {}
        foreach other [$cell getITerms] {
            if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$other isInputSignal]} {
                incr inputs
            } elseif {[$other isOutputSignal]} {
                lappend outputs [$other getNet]
            }
        }
        if {$inputs == 1} {
            foreach other [$cell getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL" && [$other getNet] ne $net} {
                    lappend found [$other getNet]
                }
            }
        }
    }
    return $found
}

# Band of a side mask, 0 when it spans both bands
proc band_of {sides} {
    if {$sides & 1} {
        return [expr {($sides & 6) ? 0 : 1}]
    }
    expr {($sides & 6) ? 2 : 0}
}

# FENCES
set north_region [odb::dbRegion_create $block north_band]
odb::dbBox_create $north_region [$core xMin] $north_bottom [$core xMax] [$core yMax]
set north_group [odb::dbGroup_create $north_region north_cells]
set south_region [odb::dbRegion_create $block south_band]
odb::dbBox_create $south_region [$core xMin] [$core yMin] [$core xMax] $south_top
set south_group [odb::dbGroup_create $south_region south_cells]

set members {0 0 1 0 2 0}
set mac_cells 0
set held {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
        continue
    }
    set name [$inst getName]
    if {[is_register $inst]} {
        set sides [unit_side $name]
        set band [band_of $sides]
        set up 0
        set down $sides
    } else {
        set up 0
        set down 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set up [expr {$up | [driver_sides $net]}]
            } elseif {[$iterm isOutputSignal]} {
                set down [expr {$down | [load_sides $net]}]
            }
        }
        set sides [expr {$up | $down}]
        set band [band_of $sides]
        if {$band == 0} {
            set band [band_of $up]
        }
        if {$band == 0} {
            set band [band_of $down]
        }
    }
    dict incr members $band
    if {$band == 1} {
        $north_group addInst $inst
    } elseif {$band == 2} {
        $south_group addInst $inst
    }

    # Reset synchronizers of the link and MAC ports in the middle of the south band
    foreach pattern $::port_resets {
        if {[string match $pattern $name]} {
            $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + $south_top) / 2}]
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }

    # MAC port at the east end, with the logic that lies only between its registers and
    # pins. Logic that also reads the fetch or write-back buffers stays in the south band
    # beside them, so that only the 256-bit beat and not the buffers' messages (6 x 448
    # bits) crosses to the east end. Cells are spread over the east end rather than piled
    # at its edge, and all are held there.
    set register [is_register $inst]
    if {($sides == 4 && $register && ![at_port $inst]) || ($down == 4 && $up == 4 && !$register)} {
        lassign [$inst getOrigin] x y
        if {$x < $mac_west} {
            set x [expr {$mac_west + ($mac_cells * $mac_step) % ($mac_width - [$master getWidth])}]
        }
        set top [expr {$south_top - [$master getHeight]}]
        $inst setLocation [expr {min($x, [$core xMax] - [$master getWidth])}] [clamp $y [$core yMin] $top]
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr mac_cells
    }

}
utl::info FLW 913 "fenced [dict get $members 1] cells north and [dict get $members 2] south,\
    [dict get $members 0] between; $mac_cells MAC port cells at the east end, [llength $held] cells held"

# LOGIC THAT FEEDS ONLY HELD REGISTERS
# Such logic starts under the middle of its loads, pass by pass back from the registers, so
# that a short chain of gates follows them. Logic that reads a unit register of either band
# is left to the placer, which keeps wide selects beside their sources.
set following {}
foreach inst $held {
    dict set following $inst 1
}
for {set pass 0} {$pass < 6} {incr pass} {
    set moves {}
    foreach inst [dict keys $following] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$iterm getNet]
            }
        }
        foreach net $nets {
            foreach driver [$net getITerms] {
                set cell [$driver getInst]
                if {![$driver isOutputSignal] || [dict exists $following $cell] || [is_register $cell]
                        || [[$cell getMaster] isBlock] || [$cell isFixed]} {
                    continue
                }
                set reads 0
                foreach input [$cell getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                        set reads [expr {$reads | [driver_sides [$input getNet]]}]
                    }
                }
                if {$reads & 3} {
                    continue
                }
                set sum_x 0
                set sum_y 0
                set count 0
                set only 1
                foreach output [$cell getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    foreach load [[$output getNet] getITerms] {
                        if {$load eq $output || ![$load isInputSignal]} {
                            continue
                        }
                        if {![dict exists $following [$load getInst]]} {
                            set only 0
                        }
                        lassign [[$load getInst] getOrigin] load_x load_y
                        set sum_x [expr {$sum_x + $load_x}]
                        set sum_y [expr {$sum_y + $load_y}]
                        incr count
                    }
                    if {[llength [[$output getNet] getBTerms]] > 0} {
                        set only 0
                    }
                }
                if {$only && $count > 0} {
                    dict set moves $cell [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
                }
            }
        }
    }
    dict for {cell place} $moves {
        lassign $place x y
        $cell setLocation [expr {round($x)}] [expr {round($y)}]
        dict set following $cell 1
    }
}
utl::info FLW 914 "[expr {[dict size $following] - [llength $held]}] cells follow the held registers"

# PLACEMENT IN THE BANDS
global_placement -incremental -density [place_density_with_lb_addon]
foreach inst $held {
    $inst setPlacementStatus PLACED
}
odb::dbGroup_destroy $north_group
odb::dbGroup_destroy $south_group
odb::dbRegion_destroy $north_region
odb::dbRegion_destroy $south_region

# SCAN OUTPUTS
# Pins were placed before the bands, and a chain's last flop may since have moved far along the
# band. Each scan output moves along its edge to the free track nearest its driver.
set pin_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pin_boxes [list $bterm [[$box getTechLayer] getName] [$box xMin] [$box xMax] [$box yMin]]
        }
    }
}

proc pin_free {pin_boxes bterm layer_name x_low x_high y spacing} {
    foreach other $pin_boxes {
        lassign $other other_bterm other_layer other_low other_high other_y
        if {$other_bterm ne $bterm && $other_layer eq $layer_name && $other_y == $y
                && $other_low < $x_high + $spacing && $other_high > $x_low - $spacing} {
            return 0
        }
    }
    return 1
}

set moved 0
foreach bterm [$block getBTerms] {
    if {![string match "scan_out*" [$bterm getName]]} {
        continue
    }
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [$driver getAvgXY] found target_x target_y
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set pitch [$layer getPitchX]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y_low [$box yMin]
    set y_high [$box yMax]
    set start [expr {[$box xMin] + round(($target_x - ([$box xMin] + [$box xMax]) / 2) / double($pitch)) * $pitch}]
    set low_limit [expr {[$core xMin] + 2 * $pitch}]
    set high_limit [expr {[$core xMax] - 2 * $pitch - $width}]
    set x ""
    for {set step 0} {$step < 200 && $x eq ""} {incr step} {
        foreach candidate [list [expr {$start + $step * $pitch}] [expr {$start - $step * $pitch}]] {
            if {$candidate >= $low_limit && $candidate <= $high_limit
                    && [pin_free $pin_boxes $bterm [$layer getName] $candidate [expr {$candidate + $width}] $y_low $pitch]} {
                set x $candidate
                break
            }
        }
    }
    if {$x eq ""} {
        utl::warn FLW 915 "no free track near the driver of [$bterm getName]"
        continue
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x $y_low [expr {$x + $width}] $y_high
    $bpin setPlacementStatus PLACED
    lappend pin_boxes [list $bterm [$layer getName] $x [expr {$x + $width}] $y_low]
    incr moved
}
utl::info FLW 916 "$moved scan outputs moved to their drivers"
