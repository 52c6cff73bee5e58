# Clock tree stage: tree, setup and hold repair, legalization
source $::env(FLOW_SETUP)
source [file dirname [info script]]/common.tcl
set block_dir [file dirname $::env(FLOW_SETUP)]
set report_dir $build_dir/reports
set_thread_count $threads

load_views
read_db $build_dir/4_place.odb
read_flow_constraints $sdc_func
load_wire_rc
set_routing_layers -signal [lindex $route_layers 0]-[lindex $route_layers end]
set_dont_use $dont_use

# Tree
source $block_dir/clock.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree puts some buffers over the macros, where the nearest free site
# lies beyond the placer's default search window.
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement
source $block_dir/balance_clock.tcl
source $block_dir/gate_delays.tcl

# Port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_flow_constraints $sdc_func
set_propagated_clock [all_clocks]
report_to $report_dir/cts_skew.txt {
    report_clock_skew -setup -corner slow
    report_clock_skew -hold -corner fast
}

# The chains again, after the gate copies and the tree
check_scan_chains [scan_flops_by_clock] $scan_chains $sync_first_stage

# Setup first, then hold at both corners, with a margin for the routed wires.
# Setup repair over every violating endpoint took most of an hour in the
# first pass, so this stage takes only the worst paths.
estimate_parasitics -placement
set cts_repair_tns 0
set cts_repair_passes 3
set chain_length 4
set chain_paths 2000
report_to $report_dir/cts_repair.txt {
    repair_design
    remove_failing_chains $chain_length $chain_paths
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns $cts_repair_tns -max_passes $cts_repair_passes
    repair_hold_ordered $hold_margin
}
detailed_placement -max_displacement $legalize_displacement

# Legalization moved r40's hold buffers off the macros by up to 356 um and
# took the stage from -0.92 to -3.14 ns. So setup and hold are repaired
# again on the legal placement, in passes as in the placement stage, and
# each pass places fewer new cells for legalization to move.
set cts_legal_passes 2
report_to $report_dir/cts_repair_legal.txt {
    for {set pass 1} {$pass <= $cts_legal_passes} {incr pass} {
        estimate_parasitics -placement
        puts [format "legal pass %d start: setup %.3f ns, TNS %.1f ns, hold %.3f ns fast" $pass \
            [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
        repair_timing -setup -setup_margin $setup_margin -repair_tns $cts_repair_tns -max_passes $cts_repair_passes
        repair_timing -hold -hold_margin $hold_margin
        detailed_placement -max_displacement $legalize_displacement
    }
    estimate_parasitics -placement
    puts [format "legal passes end: setup %.3f ns, TNS %.1f ns, hold %.3f ns fast" \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast]]
}
check_placement -verbose
global_connect
check_supplies {VDD VSS}
write_db $build_dir/5_cts.odb

estimate_parasitics -placement
report_to $report_dir/cts_timing.txt {
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded
    report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
}
set channel [open $report_dir/cts_summary.txt w]
puts $channel [format "setup WNS %.3f ns, TNS %.1f ns (slow corner)" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $channel [format "hold WNS %.3f ns (slow corner), %.3f ns (fast corner)" \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
close $channel
puts [exec cat $report_dir/cts_summary.txt]
save_image -resolution 2.0 $build_dir/5_cts.png
