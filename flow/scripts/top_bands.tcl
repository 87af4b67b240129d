# BAND REGISTERS
# Every signal between the north and south bands is registered at both ends, so that a whole
# cycle covers the trip past the banks. Wire length alone does not tell the placer which end of
# that trip a receiving register belongs to, and it can leave one in the bank row's channels,
# where its fanout then crosses the die inside a combinational path. After global placement such
# a register goes back into its unit's band, under the middle of its loads, and is held there
# while placement runs again from the present places, so that its logic follows it. The long
# wire then stays on its data input. The hook runs inside a procedure, so the unit lists are
# global.

set ::north_units {u_intake u_router u_root u_result u_direct u_regs u_ring copy_}
set ::south_units {u_fetch u_writeback u_link u_mac_port}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bank [$block findInst u_bank0]
set halo [expr {round(2.16 * $dbu)}]
set north_bottom [expr {[[$bank getBBox] yMax] + $halo}]
set south_top [expr {[[$bank getBBox] yMin] - $halo}]

proc unit_band {name} {
    foreach unit $::north_units {
        if {[string match "${unit}*" $name]} {
            return north
        }
    }
    foreach unit $::south_units {
        if {[string match "${unit}*" $name]} {
            return south
        }
    }
    return {}
}

proc clamp {value low high} {
    expr {min(max($value, $low), $high)}
}

set moved {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set band [unit_band [$inst getName]]
    if {$band eq {}} {
        continue
    }
    lassign [$inst getOrigin] x y
    if {($band eq "north" && $y >= $north_bottom) || ($band eq "south" && $y + [$master getHeight] <= $south_top)} {
        continue
    }

    # Middle of the loads of every output
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} {
                continue
            }
            lassign [$load getAvgXY] found load_x load_y
            if {$found} {
                set sum_x [expr {$sum_x + $load_x}]
                set sum_y [expr {$sum_y + $load_y}]
                incr loads
            }
        }
    }
    if {$loads == 0} {
        continue
    }
    set target_x [clamp [expr {$sum_x / $loads}] [$core xMin] [expr {[$core xMax] - [$master getWidth]}]]
    if {$band eq "north"} {
        set target_y [clamp [expr {$sum_y / $loads}] $north_bottom [expr {[$core yMax] - [$master getHeight]}]]
    } else {
        set target_y [clamp [expr {$sum_y / $loads}] [$core yMin] [expr {$south_top - [$master getHeight]}]]
    }
    $inst setLocation [expr {round($target_x)}] [expr {round($target_y)}]
    lappend moved $inst
}
utl::info FLW 913 "moved [llength $moved] band registers out of the bank row"

# PLACEMENT AROUND THE MOVED REGISTERS
foreach inst $moved {
    $inst setPlacementStatus FIRM
}
global_placement -incremental -density [place_density_with_lb_addon]
foreach inst $moved {
    $inst setPlacementStatus PLACED
}
