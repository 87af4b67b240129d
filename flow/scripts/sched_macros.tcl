# SCHEDULER REGISTER FILE PLACEMENT
# The payload register file is written from alloc_payload and read onto op_payload, both on the
# west edge. It stands against the west core edge, mirrored so that its pins face east into the
# logic, and centred in height.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set files {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        lappend files $inst
    }
}
if {[llength $files] != 1} {
    utl::error FLW 908 "scheduler needs one fakeregfile_32x46, found [llength $files]"
}
set file [lindex $files 0]

# Its origin sits on the M4 track pitch in y, so that every pin lies on a track.
set y_step 0.048
set height [expr {[[$file getMaster] getHeight] / double($dbu)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set y [expr {round(($middle - $height / 2) / $y_step) * $y_step}]
set x [expr {[$core xMin] / double($dbu)}]

place_macro -macro_name [$file getName] -location [list $x $y] -orientation MY
