# Core-clock balance after the tree
#
# The tree builder balances the gated subtrees against the free registers
# only coarsely, so the sinks of some subtrees arrive over a nanosecond
# before the latest. We walk the clk_core tree from the port down and put
# a chain of buffers at the top of every subtree whose earliest sink lies
# below the window, as long as its latest sink stays inside it. The slow
# corner and the fast corner each set a window, and a few rounds correct
# the estimate of a buffer's delay.

proc clock_tree_children {net} {
    global clock_children clock_sinks
    set children {}
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set output [get_pins -of_objects $cell -filter "direction==output"]
            set child [get_nets -quiet -of_objects $output]
            if {$child ne "" && $child ne "NULL"} {
                lappend children $child
            }
        } elseif {[string match *lgcp* $master]} {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                set output [get_pins -of_objects $cell -filter "direction==output"]
                lappend children [get_nets -of_objects $output]
            }
        } elseif {[get_property $pin is_clock]} {
            lappend sinks $pin
        }
    }
    set clock_children($net) $children
    set clock_sinks($net) $sinks
    foreach child $children {
        clock_tree_children $child
    }
}

# Late clock arrival at a sink, one corner. The pin's own arrival property
# is the latest over all corners, which is the slow corner's, and it costs
# far less than a report, so it stands in for the report there.
proc clock_arrival {pin corner} {
    global balance_clock
    if {$corner eq "slow"} {
        return [get_property $pin arrival_max_rise]
    }
    sta::with_output_to_variable report [list report_arrival -scene $corner $pin]
    if {![regexp "\\($balance_clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $report -> arrival]} {
        error "no $balance_clock arrival at [get_full_name $pin] in corner $corner: $report"
    }
    return $arrival
}

# A chain of buffers between a net's driver and its loads. Each new buffer
# copies the driver's cell, sits on the driver and takes over the loads, so
# the driver itself now drives one short wire.
proc insert_clock_chain {net port count} {
    global clock_inserted
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
        set buffer_cell sg13g2_buf_16
        set box [[[ord::get_db_block] findBTerm $port] getBBox]
    } else {
        set driver_cell [get_cells -of_objects $driver]
        set buffer_cell [get_property $driver_cell ref_name]
        if {![regexp {^sg13g2_buf_} $buffer_cell]} {
            set buffer_cell sg13g2_buf_8
        }
        set box [[sta::sta_to_db_inst $driver_cell] getBBox]
    }
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -net $net -buffer_cell $buffer_cell -location $location \
            -buffer_name clock_balance_$clock_inserted -net_name clock_balance_net_$clock_inserted
        incr clock_inserted
    }
}

# A chain in front of some of a net's sinks, which leaves the other loads
# on the driver
proc insert_sink_chain {net count pins} {
    global clock_inserted
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set driver_cell [get_cells -of_objects $driver]
    set buffer_cell [get_property $driver_cell ref_name]
    if {![regexp {^sg13g2_buf_} $buffer_cell]} {
        set buffer_cell sg13g2_buf_8
    }
    set box [[sta::sta_to_db_inst $driver_cell] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
            -buffer_cell $buffer_cell -location $location \
            -buffer_name clock_balance_$clock_inserted -net_name clock_balance_net_$clock_inserted
        incr clock_inserted
    }
}

# Earliest and latest sink arrival below each net, at each corner
proc clock_tree_span {net} {
    global clock_children clock_sinks clock_early clock_late clock_points clock_sink_arrivals corners
    foreach corner $corners {
        set early($corner) 1e9
        set late($corner) -1e9
    }
    set clock_sink_arrivals($net) {}
    foreach pin $clock_sinks($net) {
        set point {}
        foreach corner $corners {
            set arrival [clock_arrival $pin $corner]
            set early($corner) [expr {min($early($corner), $arrival)}]
            set late($corner) [expr {max($late($corner), $arrival)}]
            lappend point [format %.2f $arrival]
        }
        set clock_points($point) 1
        lappend clock_sink_arrivals($net) [list $pin {*}$point]
    }
    foreach child $clock_children($net) {
        clock_tree_span $child
        foreach corner $corners {
            set early($corner) [expr {min($early($corner), $clock_early($child,$corner))}]
            set late($corner) [expr {max($late($corner), $clock_late($child,$corner))}]
        }
    }
    foreach corner $corners {
        set clock_early($net,$corner) $early($corner)
        set clock_late($net,$corner) $late($corner)
    }
}

# Buffers to add at each net, top down, given what its ancestors add. A
# subtree gets the buffers that its earliest sink needs at the worse
# corner, but never so many that its latest sink leaves the window at
# either corner.
proc clock_tree_plan {net shift} {
    global clock_children clock_sinks clock_sink_arrivals clock_early clock_late clock_plan clock_sink_plan corners
    global balance_low balance_high balance_step
    set needed 0
    set allowed 1000000
    foreach corner $corners {
        if {$clock_early($net,$corner) > $clock_late($net,$corner)} {
            return
        }
        set need [expr {$balance_low($corner) - ($clock_early($net,$corner) + [dict get $shift $corner])}]
        set room [expr {$balance_high($corner) - ($clock_late($net,$corner) + [dict get $shift $corner])}]
        set needed [expr {max($needed, int(ceil($need / $balance_step($corner) - 0.3)))}]
        set allowed [expr {min($allowed, int(floor($room / $balance_step($corner))))}]
    }
    set count [expr {max(0, min($needed, $allowed))}]
    if {$count > 0} {
        set clock_plan($net) $count
        foreach corner $corners {
            dict set shift $corner [expr {[dict get $shift $corner] + $count * $balance_step($corner)}]
        }
    }
    foreach child $clock_children($net) {
        clock_tree_plan $child $shift
    }

    # Sinks of one net can lie far apart, and the ones at the near end then
    # arrive early. Those below the window get a chain of their own, if it
    # has room at both corners.
    set early_pins {}
    foreach corner $corners {
        set low($corner) 1e9
        set high($corner) -1e9
    }
    foreach sink $clock_sink_arrivals($net) {
        lassign $sink pin slow fast
        if {$slow + [dict get $shift slow] >= $balance_low(slow)
            && $fast + [dict get $shift fast] >= $balance_low(fast)} continue
        if {$slow + [dict get $shift slow] + $balance_step(slow) > $balance_high(slow)
            || $fast + [dict get $shift fast] + $balance_step(fast) > $balance_high(fast)} continue
        lappend early_pins $pin
        set low(slow) [expr {min($low(slow), $slow)}]
        set low(fast) [expr {min($low(fast), $fast)}]
        set high(slow) [expr {max($high(slow), $slow)}]
        set high(fast) [expr {max($high(fast), $fast)}]
    }
    if {[llength $early_pins] == 0 || [llength $early_pins] == [llength $clock_sinks($net)] && [llength $clock_children($net)] == 0} {
        return
    }
    set needed 0
    set allowed 1000000
    foreach corner $corners {
        set need [expr {$balance_low($corner) - ($low($corner) + [dict get $shift $corner])}]
        set room [expr {$balance_high($corner) - ($high($corner) + [dict get $shift $corner])}]
        set needed [expr {max($needed, int(ceil($need / $balance_step($corner) - 0.3)))}]
        set allowed [expr {min($allowed, int(floor($room / $balance_step($corner))))}]
    }
    set count [expr {max(0, min($needed, $allowed))}]
    if {$count > 0} {
        set clock_sink_plan($net) [list $count $early_pins]
    }
}

# Top of the fast-corner window. A chain moves a sink about 1.8 times as far
# at the slow corner as at the fast one, so a sink whose delay is mostly wire
# is late at the fast corner next to one whose delay is mostly cells. Taking
# the latest fast arrival as the top would leave the wire-heavy sinks early
# at the slow corner with no room to move. We try tops up to a nanosecond
# later and take the one at which the worst sink misses its windows least.
proc fast_window_top {high_slow} {
    global clock_points balance_window balance_step
    set latest -1e9
    foreach point [array names clock_points] {
        set latest [expr {max($latest, [lindex $point 1])}]
    }
    set best_top $latest
    set best_miss 1e9
    for {set index 0} {$index <= 100} {incr index} {
        set top [expr {$latest + 0.01 * $index}]
        set miss 0.0
        foreach point [array names clock_points] {
            lassign $point slow fast
            set lowest [expr {max(0.0, ($high_slow - $balance_window - $slow) / $balance_step(slow),
                ($top - $balance_window - $fast) / $balance_step(fast))}]
            set highest [expr {min(($high_slow - $slow) / $balance_step(slow), ($top - $fast) / $balance_step(fast))}]
            set miss [expr {max($miss, ($lowest - $highest) * $balance_step(fast))}]
        }
        if {$miss < $best_miss - 0.005} {
            set best_miss $miss
            set best_top $top
        }
    }
    return $best_top
}

set balance_window 0.45
set balance_rounds 4
set balance_step(slow) 0.10
set balance_step(fast) 0.055
set clock_inserted 0

# Core clock
set balance_clock clk_core
set root_net [get_nets clk_core]
for {set round 0} {$round < $balance_rounds} {incr round} {
    array unset clock_children
    array unset clock_sinks
    array unset clock_early
    array unset clock_late
    array unset clock_plan
    array unset clock_sink_plan
    array unset clock_sink_arrivals
    array unset clock_points
    clock_tree_children $root_net
    clock_tree_span $root_net
    set shift {}
    set balance_high(slow) $clock_late($root_net,slow)
    set balance_high(fast) [fast_window_top $balance_high(slow)]
    foreach corner $corners {
        set balance_low($corner) [expr {$balance_high($corner) - $balance_window}]
        dict set shift $corner 0.0
        puts [format "clock balance round %d, %s corner: core-clock sinks arrive %.3f to %.3f ns, window top %.3f ns" \
            $round $corner $clock_early($root_net,$corner) $clock_late($root_net,$corner) $balance_high($corner)]
    }
    clock_tree_plan $root_net $shift
    if {[array size clock_plan] == 0 && [array size clock_sink_plan] == 0} {
        break
    }
    foreach net [array names clock_sink_plan] {
        insert_sink_chain $net {*}$clock_sink_plan($net)
    }
    foreach net [array names clock_plan] {
        insert_clock_chain $net clk_core $clock_plan($net)
    }
    detailed_placement -max_displacement $legalize_displacement
    estimate_parasitics -placement
}

# Register clock. clk_axi is clk_core divided by two outside the block with
# its rising edges aligned, and their registers talk to each other, so its
# short tree is delayed at the root to the middle of the core-clock window.
set balance_clock clk_axi
set axi_net [get_nets clk_axi]
for {set round 0} {$round < $balance_rounds} {incr round} {
    array unset clock_children
    array unset clock_sinks
    array unset clock_early
    array unset clock_late
    clock_tree_children $axi_net
    clock_tree_span $axi_net
    set middle [expr {($clock_early($axi_net,slow) + $clock_late($axi_net,slow)) / 2}]
    set target [expr {$balance_high(slow) - $balance_window / 2}]
    puts [format "clock balance round %d: register-clock sinks arrive %.3f to %.3f ns (slow), %.3f to %.3f ns (fast)" \
        $round $clock_early($axi_net,slow) $clock_late($axi_net,slow) $clock_early($axi_net,fast) $clock_late($axi_net,fast)]
    set count [expr {int(round(($target - $middle) / $balance_step(slow)))}]
    if {$count <= 0} {
        break
    }
    insert_clock_chain $axi_net clk_axi $count
    detailed_placement -max_displacement $legalize_displacement
    estimate_parasitics -placement
}
puts "clock balance: $clock_inserted buffers"
