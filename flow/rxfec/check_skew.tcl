# Core-clock skew at one corner: the spread of clock arrival over every
# core-clock register and SRAM clock pin, against the specification's 0.6 ns.
# One corner is loaded a session, as sign-off does, so that a corner's
# latency is never mixed with the other's.
source $::env(FLOW_SETUP)
source [file dirname [info script]]/../lib/common.tcl
set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
set limit_ns 0.6

foreach lib $libs($corner) {
    read_liberty $lib
}
read_db $database
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# Parasitics. A routed database is extracted at the corner's RC, as sign-off
# does, and a placed one gets the placement estimate.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "parasitics from $::env(CHECK_SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    set scale [dict get $corner_rc_scale $corner]
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    set spef [file rootname $database].skew_$corner.spef
    write_spef $spef
    read_spef $spef
    puts "parasitics extracted from the routed wires at $scale times nominal RC"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics from the placement estimate"
}

# Sinks: clock pins of registers and macros that clk_core reaches. Clock
# gates are part of the tree, not sinks.
set arrivals {}
foreach pin [get_pins -hierarchical */* -filter "is_clock"] {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_*lgcp* $master]} continue
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"clk_core" ni $clocks} continue
    set edge arrival_max_rise
    set arrival [get_property $pin $edge]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $arrival [get_full_name $pin] $master]
}
if {[llength $arrivals] == 0} {
    error "no core-clock sink found"
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set macros 0
foreach arrival $arrivals {
    if {[string match RM_* [lindex $arrival 2]]} {
        incr macros
    }
}
puts [format "corner %s: %d core-clock sinks (%d SRAM clock pins), arrival %.3f to %.3f ns" \
    $corner [llength $arrivals] $macros [lindex $earliest 0] [lindex $latest 0]]
puts "earliest [lindex $earliest 1], latest [lindex $latest 1]"
if {$skew > $limit_ns} {
    puts [format "SKEW FAIL %s %.3f ns, limit %.1f ns" $corner $skew $limit_ns]
    exit 1
}
puts [format "SKEW PASS %s %.3f ns, limit %.1f ns" $corner $skew $limit_ns]
