# NETLIST FOR EQUIVALENCE
# Taps and fill have no function. The scan outputs are taken off, because the RTL ties them low and
# only the stitched chains drive them.
read_db $::env(ITREE_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ITREE_NETLIST)
