# CLOCK
create_clock -name clk -period 1176.5 [get_ports clk]

# MODE
# Scan shift is timed in its own mode, so functional timing holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] margins.sdc]

# REGISTER FILE VARIATION
# The payload register file has a typical view only, so its delays get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input minimums stay at 0. The top's launching flop gives at least 21 ps at FF (DFFHQNx1 or
# SDFHx1 in SLVT, 0.95 early derate), but sign-off lets a port register be clocked 58.8 ps (5% of
# the period) from the mean arrival, so a positive minimum could hide a hold miss.

# RESET
# The last register of the top's reset pipeline stands beside the pin, so the scheduler keeps
# most of the cycle to spread the reset.
set_input_delay {*}$outside -max 300 [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# ROUTER, WEST EDGE
set from_router [get_ports {alloc_* chk_node* op_ready}]
set to_router [get_ports -filter "direction == output" {free_* chk_block op_* err_*}]
set_input_delay {*}$outside -max 900 $from_router
set_input_delay {*}$outside -min 0 $from_router
set_output_delay {*}$outside -max 900 $to_router
set_output_delay {*}$outside -min 0 $to_router

# RESULTS, WAKES AND UPGRADE STATE, SOUTH EDGE
set results [get_ports {res_* wake_* buf_free}]
set upgrade [get_ports upg_*]
set_input_delay {*}$outside -max 900 $results
set_input_delay {*}$outside -min 0 $results
set_output_delay {*}$outside -max 900 $upgrade
set_output_delay {*}$outside -min 0 $upgrade

# SCAN
set_input_delay {*}$outside -max 900 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 900 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
