# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
# Shift mode holds the scan enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] margins.sdc]

# SRAM VARIATION
# The root counter register file has a typical view only, so its delays get twice the derate of
# the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# CORE PORTS
set core_inputs [get_ports {chk_valid chk_data* md_req_credit md_rsp_valid md_rsp_tag* md_rsp_data* mac_req_ready mac_rsp_* scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_outputs [get_ports {chk_ready gnt_* md_req_valid md_req_write md_req_tag* md_req_addr* md_req_data*
    md_rsp_credit mac_req_valid mac_req_data* mac_req_last
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$outside -max 5000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 5000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# RING PORTS
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_* scan_in[10]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_* scan_in[10]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_* scan_out[10]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_* scan_out[10]}]

# RESETS
# The reset inputs are asserted asynchronously. rst_n reaches the sequencer only through a plain
# two-flop synchronizer, whose first flop ends the path. Every other reset synchronizer clears at
# once, and past it por_n and ring_rst_n reach only registers that they reset, and rst_n only
# chk_ready and the check intake and grant registers, whose contents it discards. A wire of up
# to one core period and a synchronizer's recovery window move a reset's effect by at most two
# edges, which the interface's reset edges allow for, so only the paths' delay is bounded, by one
# core period, with no hold check.
set_max_delay 1176.5 -ignore_clock_latency -from [get_ports {por_n rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {por_n rst_n ring_rst_n}]

# RING NODE ID
# ring_node_id is a strap that is set before reset and does not change while the block runs. Both
# clocks read it, so its wires are bounded by one core period, with no hold check.
set_max_delay 1176.5 -ignore_clock_latency -from [get_ports ring_node_id*]
set_false_path -hold -from [get_ports ring_node_id*]

# CLOCK CROSSINGS
# The two clocks stay asynchronous in shift. Each crossing is bounded by one core period in both
# directions, with no hold check.
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
