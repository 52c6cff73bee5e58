# Repair on the routed database with extracted parasitics, then antennas,
# fill and the final views
source $::env(FLOW_SETUP)
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/pin_diodes.tcl
set report_dir $build_dir/reports
set_thread_count $threads

if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set route_iterations $::env(ROUTE_ITERATIONS)
}
if {[info exists ::env(ANTENNA_ROUTE_PASSES)]} {
    set antenna_route_passes $::env(ANTENNA_ROUTE_PASSES)
}

# Minutes of each step, for the report
set step_start [clock seconds]
set step_times {}
proc step_done {name} {
    set now [clock seconds]
    set minutes [expr {($now - $::step_start) / 60.0}]
    lappend ::step_times $name $minutes
    puts [format "%s: %.1f min" $name $minutes]
    set ::step_start $now
}

load_views
read_db $build_dir/6_2_route.odb
set ::clock_tree_built 1
read_flow_constraints $sdc_func
load_wire_rc
set_routing_layers -signal [lindex $route_layers 0]-[lindex $route_layers end]
set_dont_use $dont_use
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
    error "$build_dir/6_2_route.odb holds no global routes"
}
set block [ord::get_db_block]
step_done load

# Routed parasitics, one SPEF a corner. Extraction takes the router's
# patches (the Metal2 to Metal4 pieces that meet the minimum area) off the
# wires, which left r46's final database with 28,477 minimum-area
# violations. So the stage reads the route stage's SPEFs and extracts only
# after the final database is written.
define_process_corner -ext_model_index 0 X
read_corner_spefs $build_dir/6_2_route
step_done "routed parasitics"

# Slack and rule counts over both corners. The fanout count crashes
# (signal 11) until report_check_types has checked fanout once, so the
# violators are written out first.
proc figures {tag} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/route_repair_$tag.rpt
    dict create \
        "setup WNS, slow (ns)" [format %.3f [worst_slack -max -corner slow]] \
        "setup TNS (ns)" [format %.1f [total_negative_slack -max]] \
        "setup endpoints failing" [sta::endpoint_violation_count max] \
        "hold WNS, fast (ns)" [format %.3f [worst_slack -min -corner fast]] \
        "hold WNS, both corners (ns)" [format %.3f [worst_slack -min]] \
        "hold endpoints failing" [sta::endpoint_violation_count min] \
        "pins over slew limit" [sta::max_slew_violation_count] \
        "pins over capacitance limit" [sta::max_capacitance_violation_count] \
        "pins over fanout limit" [sta::max_fanout_violation_count]
}

proc write_figures {columns} {
    set channel [open $::report_dir/route_repair.txt w]
    set names [dict keys [lindex $columns 1]]
    set line [format "%-34s" ""]
    foreach {title values} $columns {
        append line [format "  %16s" $title]
    }
    puts $channel $line
    foreach name $names {
        set line [format "%-34s" $name]
        foreach {title values} $columns {
            append line [format "  %16s" [dict get $values $name]]
        }
        puts $channel $line
    }
    puts $channel ""
    foreach {name minutes} $::step_times {
        puts $channel [format "%-34s  %16.1f" "$name (min)" $minutes]
    }
    foreach line $::cell_lines {
        puts $channel $line
    }
    close $channel
}

set cell_lines {}
set columns [list routed [figures routed]]
write_figures $columns
puts [exec cat $report_dir/route_repair.txt]
step_done "timing, routed"

# Cells and their pins' nets before the repair
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $state
}

# The repair is off unless ROUTED_REPAIR=1. Setup is repaired by sizing
# alone, because buffering for setup on r46's route strung rebuffer chains
# and moved 2,683 cells, and after the router's eleven iterations the block
# read -11.6 ns instead of -3.7 ns (run r50). Sizing alone took it to
# -2.84 ns (run r58). Buffering for slew and capacitance fared the same on
# r71's route (run r71a): 630 buffers and 994 cells in all left the
# incremental route congested, and the block read -6.97 ns after the router
# instead of -3.29 ns, with new buffers' nets routed round the macros.
set routed_repair [expr {[info exists ::env(ROUTED_REPAIR)] ? $::env(ROUTED_REPAIR) : 0}]
set route_args [list -output_drc $report_dir/route_repair_drc.rpt -verbose 1 -droute_end_iter $route_iterations]
if {$routed_repair} {
    set before [cell_state]
    step_done "cell list"

    # Repair inside an incremental global route. With no parasitics source
    # set, repair_timing stopped on a journal assertion, so the nets that the
    # repair changes are estimated from their Steiner trees. Every other net
    # keeps its extracted parasitics.
    global_route -start_incremental
    est::set_parasitics_src placement
    report_to $report_dir/route_repair_log.txt {
        repair_timing -setup -setup_margin 0 -repair_tns $routed_repair_tns -max_passes $routed_repair_passes \
            -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
        step_done "setup repair, sizing only"
    }
    lappend columns repaired [figures repaired]

    # New, resized and moved cells, and the nets of their pins before and after
    set after [cell_state]
    set changed [dict create]
    set touched [dict create]
    set added 0
    set resized 0
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            incr added
            dict set changed $name 1
        } elseif {[dict get $before $name] ne $state} {
            if {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
                incr resized
            }
            dict set changed $name 1
            foreach {pin net} [lindex [dict get $before $name] 3] {
                dict set touched $net 1
            }
        } else {
            continue
        }
        foreach {pin net} [lindex $state 3] {
            dict set touched $net 1
        }
    }
    set removed 0
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            incr removed
            foreach {pin net} [lindex $state 3] {
                dict set touched $net 1
            }
        }
    }

    # Legalize the changed cells alone
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Cells that legalization moved, then the wires of every touched net
    set moved 0
    foreach name [dict keys $changed] {
        set inst [$block findInst $name]
        if {[list [$inst getLocation] [$inst getOrient]] ne [lrange [dict get $after $name] 1 2]} {
            incr moved
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    dict set touched [$net getName] 1
                }
            }
        }
    }
    set rerouted 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    set cell_lines [list "" \
        "cells added: $added" \
        "cells removed: $removed" \
        "cells resized: $resized" \
        "cells changed, moved by legalization: [dict size $changed], $moved" \
        "nets touched: [dict size $touched]" \
        "wires destroyed: $rerouted"]
    write_figures $columns
    puts [exec cat $report_dir/route_repair.txt]
    step_done legalization

    # Without its own count the incremental route takes 50 congestion iterations
    remove_offgrid_wires
    global_route -end_incremental -allow_congestion -congestion_iterations $route_congestion_iterations \
        -congestion_report_file $report_dir/route_repair_congestion.rpt
    step_done "global route"

    detailed_route {*}$route_args
    step_done "detailed route"

    write_db $build_dir/6_3_repair.odb
} else {
    write_db $build_dir/6_3_repair.odb
}

# Antennas: diodes on the routed wires, then the router again
set pass 0
check_antennas
while {[ant::antenna_violation_count] > 0 && $pass < $antenna_route_passes} {
    repair_antennas -ratio_margin $antenna_margin
    remove_offgrid_wires
    detailed_route {*}$route_args
    check_antennas
    incr pass
}
report_to $report_dir/route_antenna.txt {
    check_antennas
}
step_done antennas

# Fill cells only, because the kit's decap cells break a Metal1 rule
filler_placement $fill_cells
global_connect
check_supplies {VDD VSS}
check_pin_diodes $report_dir/pin_diodes.txt
write_db $build_dir/6_4_repair.odb
write_def $build_dir/6_4_repair.def
write_verilog $build_dir/6_4_repair.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
save_image -resolution 2.0 $build_dir/6_final.png
step_done "fill and views"

extract_corners $build_dir/6_final
read_corner_spefs $build_dir/6_final
lappend columns final [figures final]
step_done "extraction and timing"
write_figures $columns
puts [exec cat $report_dir/route_repair.txt]
