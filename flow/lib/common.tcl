# Procedures shared by the OpenROAD stages

# Kit and macro views at every corner
proc load_views {} {
    global corners libs tech_lef cell_lef macro_lefs
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# Wire parasitics for the estimates, from the kit's values per layer. The
# slow corner is timed at maximum RC and the fast one at minimum, as in
# sign-off, so each corner gets the kit's values scaled.
proc load_wire_rc {} {
    set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    source $rc_file
    set channel [open $rc_file]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach {corner scale} $::corner_rc_scale {
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command options]} {
                continue
            }
            set scaled {}
            set next_scaled 0
            foreach token $options {
                if {$next_scaled} {
                    set token [expr {$token * $scale}]
                }
                set next_scaled [expr {$token in {-resistance -capacitance}}]
                lappend scaled $token
            }
            $command {*}$scaled -corner $corner
        }
    }
}

# Routed parasitics. The kit's rules hold the nominal process, so the
# extraction is scaled to each corner's RC and written as one SPEF a corner.
proc extract_corners {prefix} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    foreach {corner scale} $::corner_rc_scale {
        adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
        write_spef $prefix.$corner.spef
    }
}

proc read_corner_spefs {prefix} {
    foreach corner $::corners {
        read_spef -corner $corner $prefix.$corner.spef
    }
}

# Read an SDC in which every object query must match something. OpenSTA
# only warns about a pattern that matches nothing, which would leave a
# constraint silently unapplied. The queries are wrapped where the SDC finds
# them, in the global namespace.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::lenient_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::lenient_QUERY {*}$args]
            if {$found eq "" && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::lenient_$query ::$query
    }
    if {$failed} {
        error "$file: $message"
    }
}

# Stop on anything that leaves a path untimed: unclocked registers,
# unconstrained endpoints, loops and clocks without a source.
proc check_constraints {report} {
    set found [sta::with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
    }]
    set channel [open $report w]
    puts -nonewline $channel $text
    close $channel
    if {[string trim $text] ne ""} {
        puts $text
        error "timing setup is incomplete, see $report"
    }
}

# Every macro lies inside the core, on the manufacturing grid, and clear of
# every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {![$macro isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$macro getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {[string compare [$other getName] $name] <= 0} continue
            set other_box [$other getBBox]
            set width [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
            set height [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
            if {$width > 0 && $height > 0} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $macros] == 0} {
        lappend faults "no macro found"
    }
    if {[llength $faults]} {
        error "illegal macro placement:\n[join $faults \n]"
    }
    puts "[llength $macros] macros placed legally"
}

# Every supply pin of every instance is on a supply net, and each supply net
# is one connected grid that reaches its pins. Before placement only the
# grid and the macros can be judged.
proc check_supplies {nets {stage placed}} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins are not on a supply net, such as [lrange $faults 0 4]"
    }
    foreach net $nets {
        if {$stage eq "floorplan"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
}

# Scan flip-flops by the clock that reaches them
proc scan_flops_by_clock {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set pin [get_pins [$inst getName]/CLK]
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[llength $clocks] != 1} {
            error "[$inst getName] is reached by clocks {$clocks}"
        }
        dict lappend flops [lindex $clocks 0] $inst
    }
    return $flops
}

# The shortest chain length at which the domains, each cut into chains of
# that length at most, fill no more than the given number of chains
proc scan_chain_length {sizes chains} {
    set total [tcl::mathop::+ {*}[dict values $sizes]]
    set length [expr {($total + $chains - 1) / $chains}]
    while 1 {
        set needed 0
        dict for {clock size} $sizes {
            incr needed [expr {($size + $length - 1) / $length}]
        }
        if {$needed <= $chains} {
            return $length
        }
        incr length
    }
}

# Send the output of a script to the log and to a report
proc report_to {file script} {
    utl::teeFileBegin $file
    set failed [catch {uplevel 1 $script} message]
    utl::teeFileEnd
    if {$failed} {
        error $message
    }
}

# Row pieces that lie across a placement blockage, within its width, would
# only carry rails that no strap reaches, so they are removed.
proc remove_blocked_rows {} {
    set block [ord::get_db_block]
    set removed 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach blockage [$block getBlockages] {
            set keep [$blockage getBBox]
            if {[$box xMin] >= [$keep xMin] && [$box xMax] <= [$keep xMax]
                && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
                odb::dbRow_destroy $row
                incr removed
                break
            }
        }
    }
    puts "removed $removed rows inside blockages"
}

# The flow times the functional mode with the scan enable left free, so
# that repair buffers the enable's large net and fixes hold on the chain
# paths too. Sign-off holds the enable low in func and high in shift.
proc read_flow_constraints {file} {
    read_constraints $file
    unset_case_analysis [get_ports scan_en]
}

# Global routing layers: the signal layers with their adjustments, and the
# guard layer above them at no capacity
proc set_global_routing_layers {} {
    global route_layers route_adjustments route_guard_layer
    set_routing_layers -signal [lindex $route_layers 0]-$route_guard_layer
    foreach layer $route_layers adjustment $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_global_routing_layer_adjustment $route_guard_layer 1.0
}

# Setup repair in rounds. A call of repair_timing ends by itself once TNS
# stops falling at the rate it expects, and on this block that happens with
# worst paths left that a fresh call still fixes (run r29). Calls repeat
# until one gains less than 20 ps of worst slack or the rounds run out.
proc repair_setup_rounds {margin tns passes rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set before [worst_slack -max]
        repair_timing -setup -setup_margin $margin -repair_tns $tns -max_passes $passes
        set after [worst_slack -max]
        puts [format "setup repair round %d: worst slack %.3f to %.3f ns, TNS %.1f ns" \
            $round $before $after [total_negative_slack -max]]
        if {$after >= $margin || $after - $before < 0.02} {
            break
        }
    }
}

# Hold repair within the setup slack first, which fixed every hold miss of
# r41's tree at a fifth of the TNS cost, and only then, for what is left, at
# any cost to setup (run r42)
# Setup repair can put a side load behind a long chain of rebuffer cells,
# which later repairs cannot shorten once that load is critical (run r46).
# Chains on failing paths are taken out, so that the next repair buffers
# those loads afresh. The list is checked, because remove_buffers with no
# argument takes out every buffer, the clock tree's too.
proc remove_failing_chains {min_length max_paths} {
    set names [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $max_paths -endpoint_path_count 1 -slack_max 0] {
        set order {}
        foreach pin [[$path_end path] pins] {
            # A port's pin gives no cell or the cells on its net
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell] != 1} continue
            set name [get_full_name $cell]
            if {[lindex $order end] ne $name} {
                lappend order $name
            }
        }
        lappend order ""
        set chain {}
        foreach name $order {
            if {[string match rebuffer* $name]} {
                lappend chain $name
                continue
            }
            if {[llength $chain] >= $min_length} {
                foreach buffer $chain {
                    dict set names $buffer 1
                }
            }
            set chain {}
        }
    }
    puts "rebuffer cells in chains on failing paths: [dict size $names]"
    if {[dict size $names] > 0} {
        remove_buffers {*}[dict keys $names]
    }
}

# The detailed router cannot read back some of its own wires to the SRAM
# pins and the ports, which lie off its grid, and stops with DRT-1010 on
# the jog beside the pin. Before it runs again on a routed database, the
# wires of those nets are removed, and it routes them again along their
# guides.
proc remove_offgrid_wires {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set offgrid [expr {[llength [$net getBTerms]] > 0}]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set offgrid 1
            }
        }
        if {$offgrid} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "wires removed from $count nets on SRAM pins and ports"
    return $count
}

proc repair_hold_ordered {margin} {
    repair_timing -hold -hold_margin $margin
    repair_timing -hold -hold_margin $margin -allow_setup_violations
}

# Scan stitching by location. Each clock domain is swept in a serpentine
# over horizontal bands, north to south, and the sweep is cut into chains
# whose lengths differ by at most one. The chains then take the chain ports
# in the west-to-east order of their ends, and every link is a plain net from
# Q to the next SCD.
proc stitch_scan_chains {flops length chains first_stage report} {
    set block [ord::get_db_block]

    # Chains of each domain
    set stitched {}
    dict for {clock members} $flops {
        set count [expr {([llength $members] + $length - 1) / $length}]
        foreach chain [cut_evenly [serpentine_order $members] $count] {
            lappend stitched [list $clock [clear_chain_end $chain $first_stage]]
        }
    }
    if {[llength $stitched] != $chains} {
        error "[llength $stitched] chains for $chains chain ports"
    }

    # Ports and chain ends, each in west-to-east order
    set ports {}
    for {set index 0} {$index < $chains} {incr index} {
        lappend ports [list $index [box_center_x [[$block findBTerm "scan_in\[$index\]"] getBBox]]]
    }
    set ports [lsort -integer -index 1 $ports]
    set stitched [lsort -integer -index 2 [lmap chain $stitched {
        lassign $chain clock members
        set first [box_center_x [[lindex $members 0] getBBox]]
        set last [box_center_x [[lindex $members end] getBBox]]
        list $clock $members [expr {$first + $last}]
    }]]

    set scan_enable [[$block findBTerm scan_en] getNet]
    set channel [open $report w]
    puts $channel [format "%5s  %-8s  %6s  %9s  %s" chain clock length "wire (mm)" "first, last"]
    foreach port $ports chain $stitched {
        set index [lindex $port 0]
        lassign $chain clock members
        connect_chain $index $members $scan_enable
        set first [lindex $members 0]
        set last [lindex $members end]
        puts $channel [format "%5d  %-8s  %6d  %9.1f  %s, %s" $index $clock [llength $members] \
            [expr {[chain_wire $index $members] / 1e3}] [$first getName] [$last getName]]
    }
    close $channel
    puts [exec cat $report]
}

proc box_center_x {box} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc box_center_y {box} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The band height sqrt(3 A / n), for n flip-flops over an area A, is where
# the sweeps across the bands cost about as much as the zigzag inside them.
proc serpentine_order {flops} {
    set points [lmap inst $flops {
        set box [$inst getBBox]
        list [box_center_x $box] [box_center_y $box] $inst
    }]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set south [tcl::mathfunc::min {*}$ys]
    set north [tcl::mathfunc::max {*}$ys]
    set area [expr {double($east - $west + 1) * ($north - $south + 1)}]
    set band [expr {max(1, round(sqrt(3.0 * $area / [llength $flops])))}]

    set keyed [lmap point $points {
        lassign $point x y inst
        set row [expr {($north - $y) / $band}]
        list $row [expr {$row % 2 ? -$x : $x}] $inst
    }]
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap point $keyed {lindex $point 2}]
}

# The first lengths take the remainder, so no two differ by more than one.
proc cut_evenly {order count} {
    set size [llength $order]
    set parts {}
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set part_size [expr {$size / $count + ($index < $size % $count)}]
        lappend parts [lrange $order $start [expr {$start + $part_size - 1}]]
        incr start $part_size
    }
    return $parts
}

# A synchronizer's first stage must feed its second stage alone, so it may
# not drive scan_out. The nearest flip-flop before it that is no first stage
# moves to the end of the chain instead.
proc clear_chain_end {members first_stage} {
    set last [expr {[llength $members] - 1}]
    set index $last
    while {$index >= 0 && [string match $first_stage [[lindex $members $index] getName]]} {
        incr index -1
    }
    if {$index < 0} {
        error "a chain holds synchronizer first stages alone"
    }
    if {$index == $last} {
        return $members
    }
    set moved [lindex $members $index]
    puts "[[lindex $members end] getName] ends a chain, so [$moved getName] moves to its end"
    return [linsert [lreplace $members $index $index] end $moved]
}

proc connect_chain {index members scan_enable} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $net
    }

    foreach inst $members {
        foreach pin {SCD SCE} {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
        }
        [$inst findITerm SCD] connect $net
        [$inst findITerm SCE] connect $scan_enable
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            error "[$inst getName] drives no net from Q"
        }
    }

    # scan_out leaves its tie cell, which goes if it drives nothing else
    set port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$port getNet]
    if {$tie_net ne "NULL"} {
        $port disconnect
        set iterms [$tie_net getITerms]
        set tie [[lindex $iterms 0] getInst]
        if {[llength $iterms] == 1 && [llength [$tie_net getBTerms]] == 0
            && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    $port connect $net
}

# Manhattan length from scan_in through the flip-flops to scan_out
proc chain_wire {index members} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set points [list [[$block findBTerm "scan_in\[$index\]"] getBBox]]
    foreach inst $members {
        lappend points [$inst getBBox]
    }
    lappend points [[$block findBTerm "scan_out\[$index\]"] getBBox]
    set wire 0
    set previous ""
    foreach box $points {
        set x [box_center_x $box]
        set y [box_center_y $box]
        if {$previous ne ""} {
            lassign $previous previous_x previous_y
            incr wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        }
        set previous [list $x $y]
    }
    return [expr {double($wire) / $dbu}]
}

# Trace every chain from scan_in[k] along Q to SCD links and hold it to the
# scan rules: it reaches scan_out[k], keeps to one clock, does not end on a
# synchronizer's first stage, and takes its scan enable from scan_en. Every
# scan flip-flop lies on one chain, and the chains of a clock differ in
# length by at most one.
proc check_scan_chains {flops chains first_stage} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set clock_of [dict create]
    dict for {clock members} $flops {
        foreach inst $members {
            dict set clock_of [$inst getName] $clock
        }
    }

    set faults {}
    set seen [dict create]
    set on_chains [dict create]
    set lengths [dict create]
    for {set index 0} {$index < $chains} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set clocks {}
        set length 0
        set last ""
        while 1 {
            set next [chain_loads $net]
            if {[llength $next] == 0} break
            if {[llength $next] > 1} {
                lappend faults "chain $index forks after [expr {$last eq {} ? {scan_in} : $last}]"
                break
            }
            set inst [lindex $next 0]
            set last [$inst getName]
            if {[dict exists $seen $last]} {
                lappend faults "chain $index meets $last a second time"
                break
            }
            dict set seen $last $index
            incr length
            if {![dict exists $clock_of $last]} {
                lappend faults "chain $index holds $last, which is no scan flip-flop"
            } else {
                set clock [dict get $clock_of $last]
                dict incr on_chains $clock
                if {$clock ni $clocks} {
                    lappend clocks $clock
                }
            }
            if {![buffered_from [[$inst findITerm SCE] getNet] $scan_enable]} {
                lappend faults "$last takes its scan enable from another net"
            }
            set net [[$inst findITerm Q] getNet]
        }
        set ends [chain_ports $net]
        if {"scan_out\[$index\]" ni $ends} {
            lappend faults "chain $index does not reach scan_out\[$index\]"
        }
        if {[llength $clocks] != 1} {
            lappend faults "chain $index has clocks {$clocks}"
        } else {
            dict lappend lengths [lindex $clocks 0] $length
        }
        if {[string match $first_stage $last]} {
            lappend faults "chain $index ends on the synchronizer stage $last"
        }
    }

    dict for {clock members} $flops {
        set missing [expr {[llength $members] - ([dict exists $on_chains $clock] ? [dict get $on_chains $clock] : 0)}]
        if {$missing} {
            lappend faults "$missing $clock flip-flops are on no chain"
        }
    }
    dict for {clock sizes} $lengths {
        set shortest [tcl::mathfunc::min {*}$sizes]
        set longest [tcl::mathfunc::max {*}$sizes]
        if {$longest - $shortest > 1} {
            lappend faults "$clock chains from $shortest to $longest flip-flops"
        }
        puts "$clock: [llength $sizes] chains of $shortest to $longest flip-flops"
    }
    if {[llength $faults]} {
        error "scan chains break the rules:\n[join [lrange $faults 0 9] \n]"
    }
}

# Once repair has run, a chain link or the scan enable can pass through
# buffers and hold delay cells, so the chain check looks through them.
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc buffered_from {net source} {
    while {$net ne "NULL" && $net ne $source} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return [expr {$net eq $source}]
}

proc chain_ports {net} {
    set found [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[chain_ports [$output getNet]]
            }
        }
    }
    return $found
}
