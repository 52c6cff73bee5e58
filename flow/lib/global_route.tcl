# Global routing stage: global route, repair, antennas and fill
source $::env(FLOW_SETUP)
source [file dirname [info script]]/common.tcl
set report_dir $build_dir/reports
set_thread_count $threads

load_views
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_flow_constraints $sdc_func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# Global route
# Pin access stops at the signal layers, since the guard layer takes no
# signal.
set_routing_layers -signal [lindex $route_layers 0]-[lindex $route_layers end]
pin_access
set_global_routing_layers
# Overflow left here is reported and left to the detailed router, whose
# violations the sign-off then counts.
report_to $report_dir/route_global.txt {
    global_route -verbose -allow_congestion -congestion_iterations $route_congestion_iterations \
        -congestion_report_file $report_dir/route_congestion.rpt
}

# Repair with global-route parasitics, then route the moved cells again
estimate_parasitics -global_routing
report_to $report_dir/route_grt_repair.txt {
    repair_design
    repair_setup_rounds 0 $route_repair_tns $route_repair_passes $route_repair_rounds
    repair_hold_ordered $hold_margin
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion_repair.rpt

# Antennas and fill follow the detailed route. With overflow left here, the
# antenna repair's incremental global route spent over 40 minutes finding
# nets near the congestion (r24).
check_placement -verbose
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
