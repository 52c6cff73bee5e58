# Global routing stage, first part: the macro pin diodes, the first global
# route and its repair, legalized, as 6_1_grt_repair.odb. The second part
# (global_route_final.tcl) routes the repaired placement again and repairs
# once more; the stage is split so that a stopped run restarts from here.
source $::env(FLOW_SETUP)
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/pin_diodes.tcl
set report_dir $build_dir/reports
set_thread_count $threads

load_views
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_flow_constraints $sdc_func
load_wire_rc
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# Antenna diodes at the macros, before the first route
set diode_report $report_dir/pin_diodes.txt
file delete $diode_report
legalize_with_pin_diodes $diode_report

# Global route. A trial run on an older tree stage can set its own count of
# congestion iterations (ROUTE_CONGESTION_ITERATIONS).
if {[info exists ::env(ROUTE_CONGESTION_ITERATIONS)]} {
    set route_congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)
}

# Pin access stops at the signal layers, since the guard layer takes no
# signal.
set_routing_layers -signal [lindex $route_layers 0]-[lindex $route_layers end]
pin_access
set_global_routing_layers
report_to $report_dir/route_global.txt {
    global_route -verbose -allow_congestion -congestion_iterations $route_congestion_iterations \
        -congestion_report_file $report_dir/route_congestion.rpt
}

# Repair with global-route parasitics, then legalize the new and moved cells
estimate_parasitics -global_routing
report_to $report_dir/route_grt_repair.txt {
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    repair_setup_rounds 0 $route_repair_tns $route_repair_passes $route_repair_rounds
    repair_hold_ordered $hold_margin
}
legalize_with_pin_diodes $diode_report
write_db $build_dir/6_1_grt_repair.odb

