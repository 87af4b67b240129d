# CLOCK
create_clock -name clk -period 1176.5 [get_ports clk]

# MODE
# Scan shift is timed in its own mode, so functional timing holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] margins.sdc]

# SRAM VARIATION
# The SRAMs have a typical view only, so their delays get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input minimums stay at 0. The top's launching flop gives at least 21 ps at FF (DFFHQNx1 or
# SDFHx1 in SLVT, 0.95 early derate), but sign-off lets a port register be clocked 58.8 ps (5% of
# the period) from the mean arrival, so a positive minimum could hide a hold miss.

# RESET
# The last register of the top's reset pipeline stands beside the pin, so the bank keeps most of
# the cycle to spread the reset.
set_input_delay {*}$outside -max 300 [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# REQUESTS AND RESULTS, NORTH EDGE
set requests [get_ports {req_* inj_*}]
set results [get_ports {rsp_* wq_credit fill_dropped}]
set_input_delay {*}$outside -max 900 $requests
set_input_delay {*}$outside -min 0 $requests
set_output_delay {*}$outside -max 900 $results
set_output_delay {*}$outside -min 0 $results

# FILL AND WRITE-BACK DATA, SOUTH EDGE
set fills [get_ports fill_data*]
set write_backs [get_ports wb_*]
set_input_delay {*}$outside -max 900 $fills
set_input_delay {*}$outside -min 0 $fills
set_output_delay {*}$outside -max 900 $write_backs
set_output_delay {*}$outside -min 0 $write_backs

# SCAN
set_input_delay {*}$outside -max 900 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 900 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
