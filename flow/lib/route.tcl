# Detailed routing stage
source $::env(FLOW_SETUP)
source [file dirname [info script]]/common.tcl
set report_dir $build_dir/reports
set_thread_count $threads

load_views
read_db $build_dir/6_1_grt.odb
set ::clock_tree_built 1
read_flow_constraints $sdc_func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [lindex $route_layers 0]-[lindex $route_layers end]
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# Detailed route on the guides saved with the global route. A trial route
# can stop after fewer passes of the router (ROUTE_ITERATIONS) and leave
# out the antenna repair (ANTENNA_ROUTE_PASSES=0).
if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set route_iterations $::env(ROUTE_ITERATIONS)
}
if {[info exists ::env(ANTENNA_ROUTE_PASSES)]} {
    set antenna_route_passes $::env(ANTENNA_ROUTE_PASSES)
}
if {![grt::have_routes]} {
    error "$build_dir/6_1_grt.odb holds no global routes"
}
set route_args [list -output_drc $report_dir/route_drc.rpt -verbose 1 -droute_end_iter $route_iterations]
detailed_route {*}$route_args
write_db $build_dir/6_2_route.odb

# Antennas: diodes on the routed wires, then the router again
set pass 0
check_antennas
while {[ant::antenna_violation_count] > 0 && $pass < $antenna_route_passes} {
    repair_antennas -ratio_margin $antenna_margin
    detailed_route {*}$route_args
    check_antennas
    incr pass
}
report_to $report_dir/route_antenna.txt {
    check_antennas
}

# Fill cells only, because the kit's decap cells break a Metal1 rule
filler_placement $fill_cells
global_connect
check_supplies {VDD VSS}
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
save_image -resolution 2.0 $build_dir/6_final.png
