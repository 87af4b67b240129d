# SCAN FLOP SWAP
# The kit has no working scan replacement, so each rising-edge flop (DFFHQN) is replaced by the
# scan flop of the same drive and threshold (SDFH), which keeps the inverted output. The new flop
# keeps the old name, and its scan enable goes to the scan_en port. Scan inputs stay open until
# the chains are stitched after the first global placement. Flops with an asynchronous reset (the
# reset synchronizers) have no scan twin and stay out of the chains.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 903 "no scan flop for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setLocation {*}$location
    $scan_inst setOrient $orient
    $scan_inst setPlacementStatus $status
    incr swapped
}

utl::info FLW 904 "swapped $swapped flops for scan flops"
