# PLACED DESIGN CHECKS
# Fails on an unconstrained endpoint, an illegal macro or an unconnected supply pin. Constraints
# that match nothing are found in the log of this session, which the caller reads.

foreach library $::env(ITREE_LIBS) {
    read_liberty $library
}
read_db $::env(ITREE_ODB)
read_sdc $::env(ITREE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# CONSTRAINED ENDPOINTS
if {![check_setup -verbose -unconstrained_endpoints]} {
    lappend faults "unconstrained endpoints (see check_setup above)"
}

# MACROS
# A macro must be fixed, lie inside the core on the manufacturing grid and overlap no other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend faults "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    foreach other [lrange $macros [expr {$i + 1}] end] {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros [[lindex $macros $i] getName] and [$other getName] overlap"
        }
    }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$unconnected > 0} {
    lappend faults "$unconnected supply pins are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "grid of $net: $message"
    }
}

# VERDICT
set out [open $::env(ITREE_REPORT) w]
foreach fault $faults {
    puts $out "FAIL $fault"
    puts "FAIL $fault"
}
if {![llength $faults]} {
    puts $out "PASS [llength $macros] macros, all endpoints constrained, all supply pins connected"
}
close $out
if {[llength $faults]} {
    exit 1
}
