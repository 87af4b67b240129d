# BANK PINS
# Control pins go on the north edge, under the transport registers of the top. The 512-bit fill
# and write-back buses go on the south edge, which faces the south band of the top.

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

set north [port_names {clk rst scan_* req_* inj_* rsp_* wq_credit fill_dropped}]
set south [port_names {fill_data* wb_*}]

set placed [concat $north $south]
foreach port [get_ports *] {
    if {[get_name $port] ni $placed} {
        utl::error FLW 902 "bank port [get_name $port] has no edge"
    }
}

set_io_pin_constraint -region top:* -pin_names $north
set_io_pin_constraint -region bottom:* -pin_names $south
