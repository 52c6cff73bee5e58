# ECO round on a routed database: the revision's edit list, legalized with
# every other cell locked, then an incremental route
source $::env(FLOW_SETUP)
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/pin_diodes.tcl
set report_dir $build_dir/reports
set_thread_count $threads

set eco_start $::env(ECO_START)
set eco_edit $::env(ECO_EDIT)
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : 1}]
if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set route_iterations $::env(ROUTE_ITERATIONS)
}
set eco_repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 1}]
set eco_repair_rounds 3
if {[info exists ::env(ANTENNA_ROUTE_PASSES)]} {
    set antenna_route_passes $::env(ANTENNA_ROUTE_PASSES)
}

load_views
read_db $eco_start
set ::clock_tree_built 1
read_flow_constraints $sdc_func
load_wire_rc
set_routing_layers -signal [lindex $route_layers 0]-[lindex $route_layers end]
set_dont_use $dont_use
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Places and open input pins before the edit
proc open_inputs {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" && [$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

set before [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set open_before [llength [open_inputs]]

remove_fillers
if {$eco_route} {
    global_route -start_incremental
}

# Edit list
set new_cells {}
set touched [dict create]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc add_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

proc add_cell {name master} {
    set found [$::db findMaster $master]
    if {$found eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $found $name]
    if {$inst eq "NULL"} {
        error "cell $name exists already"
    }
    lappend ::new_cells $inst
}

proc attach {name pin net_name} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}

proc attach_port {port net_name} {
    set bterm [[ord::get_db_block] findBTerm $port]
    touch [$bterm getNet]
    $bterm disconnect
    set net [find_net $net_name]
    $bterm connect $net
    touch $net
}

proc remove_cell {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}

# A new register takes the place after its neighbour on the chain: it reads the
# chain where the next pin read it, and the next pin reads the new register.
proc join_chain {name neighbour next_name next_pin} {
    set inst [find_inst $name]
    set scan_enable [[[find_inst $neighbour] findITerm SCE] getNet]
    if {$next_name eq ""} {
        set next [[ord::get_db_block] findBTerm $next_pin]
    } else {
        set next [[find_inst $next_name] findITerm $next_pin]
    }
    set chain [$next getNet]
    $next disconnect
    $next connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $chain
    [$inst findITerm SCE] connect $scan_enable
    foreach net [list $chain $scan_enable [[$inst findITerm Q] getNet]] {
        touch $net
    }
}

# The new register goes beside its neighbour, on the nearest leaf of the same
# clock that still has room under the library's fanout limit of 8.
proc join_clock {name neighbour leaves} {
    set inst [find_inst $name]
    set anchor [find_inst $neighbour]
    lassign [$anchor getLocation] x y
    set best ""
    foreach leaf $leaves {
        set net [find_net $leaf]
        set sinks [llength [$net getITerms]]
        if {$sinks > 8} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "no clock leaf with room for $name"
    }
    set net [lindex $best 1]
    [$inst findITerm CLK] connect $net
    touch $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "$name joins clock leaf [$net getName] at [expr {[lindex $best 0] / $::dbu}] um from $neighbour"
}

source $eco_edit

# Nets that the edit left without pins
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}

# New cells start at the mean of the cells they connect to, over nets of fewer
# than 50 pins so that the scan enable and resets do not pull them away.
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        if {[$inst isPlaced] && $pass == 0} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set others [$net getITerms]
            if {[llength $others] >= 50} continue
            foreach other $others {
                set cell [$other getInst]
                if {$cell eq $inst || ![$cell isPlaced]} continue
                lassign [$cell getLocation] cell_x cell_y
                incr sum_x $cell_x
                incr sum_y $cell_y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        error "[$inst getName] connects to no placed cell"
    }
}

# Antenna diodes for macro pins that the edit connects. Diodes that the
# edit leaves unused stay, so that no wire of the routed database dangles.
set diode_report $report_dir/pin_diodes.txt
file delete $diode_report
lappend new_cells {*}[place_pin_diodes $diode_report 0 1]

# Legalize the new cells alone
set fresh [dict create]
foreach inst $new_cells {
    dict set fresh [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $fresh [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Legalization can take a new gate at a macro output away from its diode:
# the missing ones go on free sites, which needs no further legalization
lappend new_cells {*}[place_pin_diodes $diode_report 0 1]

# Wires of every net whose pins changed or moved
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "wires destroyed on $rerouted of [dict size $touched] touched nets"

if {$eco_route} {
    remove_offgrid_wires
    # A congestion report named on an incremental global route comes out
    # under a garbled file name in the working folder, so none is asked for
    global_route -end_incremental -allow_congestion

    # Repair of the edit's own nets with their global routes. The edit's
    # cells come at the revision's synthesis sizes, and in r57 an inv_1 of
    # ECO 1 drove 559 fF round two macro rows. A Steiner estimate crosses
    # the macros and finds no violation there. Every net that the edit left
    # alone is held, so only the drivers of the edit's nets are resized and
    # only its nets buffered. Cells are not held, because buffering stops
    # (RSZ-3006) at a held load pin.
    if {$eco_repair} {
        set masters [dict create]
        foreach inst [$block getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
        for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
            estimate_parasitics -global_routing
            report_to $report_dir/eco_timing_$round.txt {
                report_worst_slack -max
                report_check_types -max_slew -max_capacitance -violators -max_count 10
            }
            set held_nets {}
            foreach net [$block getNets] {
                if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
                    $net setDoNotTouch 1
                    lappend held_nets $net
                }
            }
            global_route -start_incremental
            est::set_parasitics_src placement
            report_to $report_dir/eco_repair_$round.txt {
                repair_design

                # Setup by sizing the edit's own cells on the worst paths
                set held_cells {}
                foreach inst [$block getInsts] {
                    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
                        $inst setDoNotTouch 1
                        lappend held_cells $inst
                    }
                }
                repair_timing -setup -setup_margin 0 -repair_tns 1 -max_passes 3 \
                    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
                foreach inst $held_cells {
                    $inst setDoNotTouch 0
                }
            }
            foreach net $held_nets {
                $net setDoNotTouch 0
            }

            # Unchanged cells stay where they are
            set locked {}
            set resized 0
            foreach inst [$block getInsts] {
                set name [$inst getName]
                if {![dict exists $masters $name]} continue
                if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
                    incr resized
                    continue
                }
                if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
            }
            puts "repair round $round of the edit's nets: $resized cells resized so far"
            detailed_placement
            foreach inst $locked {
                $inst setPlacementStatus PLACED
            }
            check_placement -verbose
            place_pin_diodes $diode_report 0 1
            global_route -end_incremental -allow_congestion
        }
        estimate_parasitics -global_routing
        report_to $report_dir/eco_timing_repaired.txt {
            report_worst_slack -max
            report_check_types -max_slew -max_capacitance -violators -max_count 10
        }
    }

    set route_args [list -output_drc $report_dir/eco_route_drc.rpt -verbose 1 -droute_end_iter $route_iterations]
    detailed_route {*}$route_args
    set pass 0
    check_antennas
    while {[ant::antenna_violation_count] > 0 && $pass < $antenna_route_passes} {
        repair_antennas -ratio_margin $antenna_margin
        remove_offgrid_wires
        detailed_route {*}$route_args
        check_antennas
        incr pass
    }
    filler_placement $fill_cells
}
global_connect
check_supplies {VDD VSS}

# Cells added and moved against the start
set added 0
set moved 0
set kept 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    incr kept
    if {[dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
set removed [expr {[dict size $before] - $kept}]
report_to $report_dir/eco_cells.txt {
    puts "instances at the start, without fill: [dict size $before]"
    puts "cells added: $added"
    puts "cells removed: $removed"
    puts "instances moved: $moved ([format %.3f [expr {100.0 * $moved / [dict size $before]}]]%)"
    puts "nets rerouted: $rerouted"
}

check_pin_diodes $diode_report

# The edit leaves no input pin open that was connected
set open_pins [open_inputs]
puts "open input pins: $open_before before the edit, [llength $open_pins] after"
if {[llength $open_pins] > $open_before} {
    error "the edit leaves input pins open, such as [lrange $open_pins 0 4]"
}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
