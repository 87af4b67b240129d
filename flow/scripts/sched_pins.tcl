# SCHEDULER PINS
# The router, intake and grant return stand west of the scheduler in the north band, so their
# pins go on the west edge. Results and wakes come up from the banks and the fetch unit, and the
# upgrade state goes down to the fetch unit, so those pins go on the south edge.

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

set south [port_names {res_* wake_* buf_free upg_*}]
set west [port_names {clk rst scan_* alloc_* free_* chk_* op_* err_*}]

set placed [concat $west $south]
foreach port [get_ports *] {
    if {[get_name $port] ni $placed} {
        utl::error FLW 909 "scheduler port [get_name $port] has no edge"
    }
}

set_io_pin_constraint -region left:* -pin_names $west
set_io_pin_constraint -region bottom:* -pin_names $south
