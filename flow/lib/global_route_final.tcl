# Global routing stage, second part: a full global route of the repaired
# placement, a second repair on it and an incremental route of the nets
# that the repair changed, as 6_1_grt.odb for the detailed router
source $::env(FLOW_SETUP)
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/pin_diodes.tcl
set report_dir $build_dir/reports
set_thread_count $threads

load_views
read_db $build_dir/6_1_grt_repair.odb
set ::clock_tree_built 1
read_flow_constraints $sdc_func
load_wire_rc
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set diode_report $report_dir/pin_diodes.txt

if {[info exists ::env(ROUTE_CONGESTION_ITERATIONS)]} {
    set route_congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)
}
set_routing_layers -signal [lindex $route_layers 0]-[lindex $route_layers end]
pin_access
set_global_routing_layers

# The guides for the detailed router come from a full route of the repaired
# placement. Overflow that the global route leaves becomes shorts over the
# macros that the detailed router never clears (r69), so the route stage
# starts only from a route without overflow.
report_to $report_dir/route_global_final.txt {
    global_route -verbose -allow_congestion -congestion_iterations $route_congestion_iterations \
        -congestion_report_file $report_dir/route_congestion_final.rpt
}
set overflow ""
set channel [open $report_dir/route_global_final.txt]
foreach line [split [read $channel] "\n"] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> overflow
}
close $channel
if {$overflow eq ""} {
    error "no total overflow in $report_dir/route_global_final.txt"
}

# The full route moves nets and clock wires that the repair was sized for.
# On r69's tree stage it took setup from -0.84 to -2.37 ns and hold from
# 0.05 to -0.87 ns at the syndrome memories, so the repair runs once more on
# the final route and only the nets that it changes are routed again.
estimate_parasitics -global_routing
report_to $report_dir/route_grt_repair_final.txt {
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    repair_setup_rounds 0 $route_repair_tns $route_repair_passes 1
    repair_hold_ordered $hold_margin
}
global_route -start_incremental
legalize_with_pin_diodes $diode_report
report_to $report_dir/route_global_incremental.txt {
    global_route -end_incremental -allow_congestion -congestion_iterations $route_congestion_iterations
}

# The incremental route prints no overflow count, only its warning
# GRT-0115 when it ends with congestion.
set channel [open $report_dir/route_global_incremental.txt]
set incremental_congestion [expr {[string first "GRT-0115" [read $channel]] >= 0 ? "yes" : "no"}]
close $channel
set channel [open $report_dir/route_overflow.txt w]
puts $channel "global route overflow $overflow"
puts $channel "incremental route congestion $incremental_congestion"
close $channel
puts "global route overflow $overflow, incremental route congestion $incremental_congestion"

# Antennas and fill follow the detailed route
check_placement -verbose
if {[catch {check_pin_diodes $diode_report} message]} {
    write_db $build_dir/6_1_grt_failed.odb
    error $message
}
global_connect
check_supplies {VDD VSS}

estimate_parasitics -global_routing
report_to $report_dir/route_grt_timing.txt {
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded
    report_checks -path_delay min -corner fast -group_path_count 5
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
}
write_db $build_dir/6_1_grt.odb
