# NETLIST WITH SCAN PORTS
# Taps, fill and decaps have no function. The scan ports stay, unlike in the netlist for
# equivalence, because the shift test drives and reads them.
read_db $::env(ITREE_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ITREE_NETLIST)
