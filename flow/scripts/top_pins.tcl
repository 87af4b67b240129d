# TOP PINS
# Checks and grants enter at the west end of the north band, beside the intake and the grant
# register. The metadata link spreads along the south edge under the south band, and the MAC port
# sits at the east end of the south band. Ring, clock, reset and scan pins go on the north edge.

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

# Pins are constrained before the macros are placed, so the band edges come from the same
# settings that place the banks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_height [expr {[[[ord::get_db] findMaster itree_bank] getHeight] / double($dbu)}]
set core_lly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set south_band_top [expr {round(($core_lly + $::env(ITREE_SOUTH_BAND)) / 0.27) * 0.27}]
set bank_top [expr {$south_band_top + $bank_height}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

set west [port_names {chk_* gnt_*}]
set south [port_names md_*]
set east [port_names mac_*]
set north [port_names {ring_* clk por_n rst_n scan_*}]

set placed [concat $west $south $east $north]
foreach port [get_ports *] {
    if {[get_name $port] ni $placed} {
        utl::error FLW 911 "top port [get_name $port] has no edge"
    }
}

set_io_pin_constraint -region left:[format %.2f $bank_top]-[format %.2f $die_top] -pin_names $west
set_io_pin_constraint -region bottom:* -pin_names $south
set_io_pin_constraint -region right:0-[format %.2f $south_band_top] -pin_names $east
set_io_pin_constraint -region top:* -pin_names $north
