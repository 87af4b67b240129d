set corner $::env(ITREE_CORNER)
set mode $::env(ITREE_MODE)
set label "$corner $mode"

set failures 0
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
}

# INPUTS
set missing 0
foreach file [list {*}$::env(ITREE_LEFS) {*}$::env(ITREE_LIBS) $::env(ITREE_DEF) $::env(ITREE_SDC) $::env(ITREE_SPEF)] {
    if {![file readable $file]} {
        puts "FAIL missing input $file"
        incr missing
    }
}
if {$missing} {
    puts "CLOCK SLEW CHECK FAIL ($label)"
    exit 1
}

# DESIGN
foreach lef $::env(ITREE_LEFS) {
    read_lef $lef
}
foreach library $::env(ITREE_LIBS) {
    read_liberty $library
}

# The tree is built, so port budgets count from the mean clock arrival, which the parasitics set.
set ::clock_tree_built 1
foreach {what command} {
    "reading the layout" {read_def $::env(ITREE_DEF)}
    "reading the parasitics" {read_spef $::env(ITREE_SPEF)}
    "reading the constraints" {read_sdc $::env(ITREE_SDC)}
} {
    if {[catch $command message]} {
        puts "FAIL $what: $message"
        puts "CLOCK SLEW CHECK FAIL ($label)"
        exit 1
    }
}
set_propagated_clock [all_clocks]

# LIMIT
# The limit is read back from the timer's own copy of the constraints, so that a design limit and
# a clock-path limit are both found however the constraint files reach them.
set written [file join [file dirname $::env(ITREE_REPORT)] constraints_${corner}_$mode.sdc]
write_sdc $written
set limits {}
set channel [open $written]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_max_transition\s+(?:-clock_path\s+)?([0-9.eE+-]+)\s+\[(?:current_design|get_clocks)} $line -> value]} {
        lappend limits $value
    }
}
close $channel
if {![llength $limits]} {
    puts "FAIL the constraints set no transition limit on the design or its clocks"
    puts "CLOCK SLEW CHECK FAIL ($label)"
    exit 1
}
set limit [tcl::mathfunc::min {*}$limits]

# CLOCK NETWORK
set block [ord::get_db_block]
set pins {}
set kinds [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend pins $source
        dict incr kinds "clock ports"
    }
}
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    lappend pins $pin
    set inst [$pin instance]
    set cell [get_property $inst liberty_cell]
    if {[get_property $cell is_clock_gate]} {
        dict incr kinds "clock gate pins"
    } elseif {[get_property $cell is_sequential]} {
        dict incr kinds "register clock pins"
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict incr kinds "buffer and inverter pins"
    } elseif {[[[$block findInst [get_full_name $inst]] getMaster] isBlock]} {
        dict incr kinds "macro clock pins"
    } else {
        dict incr kinds "other logic pins"
    }
}
puts "INFO [llength $pins] clock network pins: [join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }]"
check {[dict exists $kinds "register clock pins"]} "$label: the clock network reaches registers"

# PARASITICS
# Every driver in the clock network must have extracted parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    puts "FAIL $label: the parasitic annotation report was not understood"
    incr failures
}
set unannotated [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        dict set unannotated $name 1
    }
}
set bare 0
foreach pin $pins {
    if {[dict exists $unannotated [get_full_name $pin]]} {
        incr bare
        if {$bare <= 5} {
            puts "INFO clock driver [get_full_name $pin] has no parasitics"
        }
    }
}
check {$bare == 0} "$label: every clock driver has extracted parasitics ($bare without)"

# SLEWS
set worst 0.0
set worst_pin ""
set over {}
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        lappend over [list $slew [get_full_name $pin]]
    }
}
set over [lsort -real -decreasing -index 0 $over]
foreach item [lrange $over 0 9] {
    lassign $item slew name
    puts "INFO $name [format %.1f $slew] ps"
}
check {$worst_pin ne ""} "$label: clock slews were read ([llength $pins] pins)"
check {[llength $over] == 0} \
    "clock slew $label: worst [format %.1f $worst] ps at $worst_pin, limit [format %g $limit] ps, [llength $over] of [llength $pins] pins over"

set report [open $::env(ITREE_REPORT) w]
puts $report [list $corner $mode [format %.1f $worst] $worst_pin [format %g $limit] [llength $over] [llength $pins]]
close $report

puts [expr {$failures ? "CLOCK SLEW CHECK FAIL ($label)" : "CLOCK SLEW CHECK PASS ($label)"}]
if {$failures} {
    exit 1
}
