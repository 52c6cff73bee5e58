# Placement stage: global placement, scan stitching, repair and legalization
source $::env(FLOW_SETUP)
source [file dirname [info script]]/common.tcl
set report_dir $build_dir/reports
set_thread_count $threads

load_views
read_db $build_dir/3_pdn.odb
read_constraints $sdc_func
load_wire_rc
set_routing_layers -signal [lindex $route_layers 0]-[lindex $route_layers end]

# Global placement
global_placement -density $place_density -skip_io -pad_left 1 -pad_right 1 \
    -timing_driven -routability_driven

# Scan chains
# Chains never mix clock domains. The chain length L is the shortest at
# which the domains, each cut into chains of at most L, fit the ports.
set scan_flops [scan_flops_by_clock]
set domain_sizes [dict map {clock members} $scan_flops {llength $members}]
set length [scan_chain_length $domain_sizes $scan_chains]
puts "scan flip-flops by clock: $domain_sizes, chains of at most $length"
stitch_scan_chains $scan_flops $length $scan_chains $sync_first_stage $report_dir/scan_chains.txt
check_scan_chains $scan_flops $scan_chains $sync_first_stage

# The chain ends take the clock of their chain, so the constraints are read
# again now that the chains exist. Scan pins are open until this point, so
# nothing could be judged unconstrained before.
read_constraints $sdc_func
check_constraints $report_dir/place_constraints.txt
read_flow_constraints $sdc_func

# Port buffers
# Every port that switches gets a buffer of its own next to its pin, so the
# chip sees one small load or driver at each pin. The chains are stitched
# first, so the scan ports are buffered too.
buffer_ports -inputs -outputs

# buffer_ports leaves out the inputs that the functional mode holds
# constant, and the scan inputs and test_mode switch in the shift mode
set index 0
foreach port [get_ports {test_mode scan_in*}] {
    set name [get_full_name $port]
    insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets $name] \
        -buffer_name port_buffer_$index -net_name port_net_$index
    incr index
}
detailed_placement

# Repair and legalization. A landing check (PLACE_REPAIR=0) stops at the
# legalized global placement, which is all that its checks read.
set repair [expr {![info exists ::env(PLACE_REPAIR)] || $::env(PLACE_REPAIR)}]
if {$repair} {
    estimate_parasitics -placement
    report_to $report_dir/place_repair.txt {
        repair_design
        repair_setup_rounds 0 $repair_tns $repair_passes $repair_rounds
    }

    # Legalization moves the buffers that the repair puts over the macros by
    # up to 360 um, which cost 0.4 ns on the paths through them in r30. So
    # the repair goes on in passes on the legal placement. Each pass inserts
    # fewer buffers, and from the second one on legalization moves none of
    # them more than about 10 um.
    report_to $report_dir/place_repair_legal.txt {
        for {set pass 1} {$pass <= $legal_repair_passes} {incr pass} {
            detailed_placement
            estimate_parasitics -placement
            repair_design
            repair_setup_rounds 0 $repair_tns $repair_passes 1
        }
    }
}
detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS}
write_db $build_dir/4_place.odb

# Timing at both corners, with placement parasitics
estimate_parasitics -placement
report_to $report_dir/place_timing.txt {
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded
    report_checks -path_delay min -corner fast -group_path_count 5
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
}

if {!$repair} {
    exit
}

# Congestion, from a global route that is not kept
set_global_routing_layers
report_to $report_dir/place_route.txt {
    global_route -allow_congestion -verbose -congestion_iterations $congestion_iterations \
        -congestion_report_file $report_dir/place_congestion.rpt
}
set overflow NA
set channel [open $report_dir/place_route.txt]
foreach line [split [read $channel] \n] {
    regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ / +\d+ / +(\d+)} $line -> overflow
}
close $channel

# Summary and picture
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set channel [open $report_dir/place_summary.txt w]
puts $channel [format "setup WNS %.3f ns, TNS %.1f ns (slow corner)" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $channel [format "hold WNS %.3f ns (slow corner), %.3f ns (fast corner)" \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
puts $channel "global route overflow $overflow"
puts $channel [format "cell area %.0f um2, utilization %.1f%% of the core less macros" \
    $cell_area [expr {100 * $cell_area / ($core_area - $macro_area)}]]
close $channel
puts [exec cat $report_dir/place_summary.txt]
save_image -resolution 2.0 $build_dir/4_place.png
