# PLACED NETLIST AND PARASITICS
# Stands in for the routed netlist and SPEF of a level that is not routed yet. Wires are estimated
# from the placement with the platform's layer values.
foreach library $::env(ITREE_LIBS) {
    read_liberty $library
}
read_db $::env(ITREE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ITREE_SPEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ITREE_NETLIST)
