# REDUNDANT SUPPLY VIAS
# Where an M8 strap ends inside a core M6 strap beside a partition's edge, the grid generator puts
# two one-row M6-M7 via arrays over the rows of the full array at that crossing, and their cuts
# break the cut spacing. Each via array that lies inside another of its net is removed.
set block [ord::get_db_block]
set removed 0
foreach name {VDD VSS} {
    set arrays [dict create]
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} {
                continue
            }
            dict lappend arrays "[$box xMin] [$box xMax]" [list $box [$box yMin] [$box yMax]]
        }
    }
    dict for {column entries} $arrays {
        foreach entry $entries {
            lassign $entry box low high
            foreach other $entries {
                lassign $other - other_low other_high
                if {$low >= $other_low && $high <= $other_high && $high - $low < $other_high - $other_low} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts "Removed $removed redundant M6-M7 via arrays."
