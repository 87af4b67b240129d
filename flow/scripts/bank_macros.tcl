# BANK SRAM PLACEMENT
# Three columns of SRAMs stand on a 13.5 um south strip that keeps room for the fill and write-back
# registers. The west column is mirrored, so that its pins face the channel it shares with the
# centre column, and the east column faces the channel between it and the centre column. The
# tag SRAMs sit at the north end of the first two columns, next to the request logic.

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]

set data_srams [macros_of fakeram_256x64]
set tag_srams [macros_of fakeram7_64x28]
if {[llength $data_srams] != 9 || [llength $tag_srams] != 4} {
    utl::error FLW 901 "bank needs 9 fakeram_256x64 and 4 fakeram7_64x28, found [llength $data_srams] and [llength $tag_srams]"
}

# GRID
# Macro origins sit on multiples of the M4 track pitch in y, so that every SRAM pin lies on an
# M4 track.
set y_step 0.048
set site 0.054
proc on_grid {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}
proc on_grid_below {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

set data_width [expr {[[[lindex $data_srams 0] getMaster] getWidth] / double($dbu)}]

set south_strip 13.5
set gap 0.48
set column_x [list \
    $core_llx \
    [on_grid [expr {($core_llx + $core_urx - $data_width) / 2}] $site] \
    [on_grid_below [expr {$core_urx - $data_width}] $site]]
set column_orient {MY R0 R0}

# COLUMNS
# Each column lists its SRAMs from south to north.
set columns [list \
    [list [lindex $data_srams 2] [lindex $data_srams 1] [lindex $data_srams 0] [lindex $tag_srams 1] [lindex $tag_srams 0]] \
    [list [lindex $data_srams 5] [lindex $data_srams 4] [lindex $data_srams 3] [lindex $tag_srams 3] [lindex $tag_srams 2]] \
    [list [lindex $data_srams 8] [lindex $data_srams 7] [lindex $data_srams 6]]]

foreach column $columns x $column_x orient $column_orient {
    set y [on_grid [expr {$core_lly + $south_strip}] $y_step]
    foreach inst $column {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        set y [on_grid [expr {$y + $height + $gap}] $y_step]
    }
}
