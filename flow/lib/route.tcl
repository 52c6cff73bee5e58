# Detailed routing stage
source $::env(FLOW_SETUP)
source [file dirname [info script]]/common.tcl
set report_dir $build_dir/reports
set_thread_count $threads

load_views
read_db $build_dir/6_1_grt.odb
set ::clock_tree_built 1
read_flow_constraints $sdc_func
load_wire_rc
set_routing_layers -signal [lindex $route_layers 0]-[lindex $route_layers end]
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# Detailed route on the guides saved with the global route. A trial route
# can stop after fewer passes of the router (ROUTE_ITERATIONS). The repair,
# antennas and fill follow in route_repair.tcl.
if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set route_iterations $::env(ROUTE_ITERATIONS)
}
if {![grt::have_routes]} {
    error "$build_dir/6_1_grt.odb holds no global routes"
}
set channel [open $report_dir/route_overflow.txt]
set overflow_lines [split [string trim [read $channel]] "\n"]
close $channel
if {![regexp {^global route overflow (\d+)$} [lindex $overflow_lines 0] -> overflow]
    || ![regexp {^incremental route congestion (yes|no)$} [lindex $overflow_lines 1] -> incremental_congestion]} {
    error "unreadable overflow report: $overflow_lines"
}
set allow_overflow [expr {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] && $::env(ROUTE_ALLOW_OVERFLOW)}]
if {($overflow > 0 || $incremental_congestion eq "yes") && !$allow_overflow} {
    error "the global route left an overflow of $overflow (incremental route congestion: $incremental_congestion); ROUTE_ALLOW_OVERFLOW=1 routes it anyway"
}
set route_args [list -output_drc $report_dir/route_drc.rpt -verbose 1 -droute_end_iter $route_iterations]
detailed_route {*}$route_args
write_db $build_dir/6_2_route.odb

# Routed parasitics for the repair. Extraction takes the router's patches
# off the wires, so it runs after the database is written.
define_process_corner -ext_model_index 0 X
extract_corners $build_dir/6_2_route
