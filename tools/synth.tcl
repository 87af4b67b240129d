# LIBRARIES
set_thread_count $::env(THREADS)

foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
foreach library $::env(SYNTH_MACRO_LIBS) {
    read_liberty $library
}
read_lef $::env(SYNTH_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(SYNTH_DONT_USE)

# THRESHOLD MIX
# SLVT cells may be at most 28% of the cells, and layout repair adds more, so their leakage is
# priced high enough to keep synthesis well under that share.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# DESIGN RULES
# Registers keep their names, values and polarity, so that equivalence and the
# register-level sign-off checks pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
    read_rtl -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) $::env(SYNTH_RTL)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the clock tree is taken as
# ideal and its depth is not charged to the ports.
set_clock_latency 0 [all_clocks]

# BUILD
file mkdir $::env(SYNTH_REPORTS)
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# RESULTS
report_results > $::env(SYNTH_REPORTS)/results.txt
report_estimate -path_count 4 > $::env(SYNTH_REPORTS)/estimate.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/cells.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/paths.txt
write_register_record $::env(SYNTH_REPORTS)/registers.tsv
write_netlist $::env(SYNTH_NETLIST)
