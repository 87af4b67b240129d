# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# Shift mode holds the scan enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] margins.sdc]

# REGISTER FILE VARIATION
# The payload register file has a typical view only, so its delays get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {rst alloc_* chk_node* op_ready res_* wake_* buf_free scan_en scan_in*}]
set outputs [get_ports -filter "direction == output" {free_* chk_block op_* err_* upg_* scan_out*}]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs
