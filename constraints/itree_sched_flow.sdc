source [file join [file dirname [info script]] itree_sched_func.sdc]

# SCAN ENABLE
# Layout times the scan enable as data, so that hold repair also covers the scan paths. It switches
# only between shift and capture, so its paths to the flip-flops get four cycles.
unset_case_analysis [get_ports scan_en]
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold -from [get_ports scan_en]
