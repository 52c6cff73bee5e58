# Delay buffers below the clock gates
#
# The tree builder balances the gated subtrees with chains of delay buffers
# above the gates, and these keep toggling while the gates are closed. We
# take each such buffer out and put a copy of it below every gate that it
# fed, between GCLK and the gate's loads, so that it stops with the gate.
# The free gates and the buffers above them stay as they are.

proc is_clock_gate {inst} {
    return [string match *lgcp* [[$inst getMaster] getName]]
}

proc is_enable_gate {inst} {
    return [expr {[is_clock_gate $inst] && ![string match clock_free_gate* [$inst getName]]}]
}

# The tree's dummy loads have no output net.
proc is_dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [expr {[$iterm getNet] eq "NULL"}]
        }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc net_loads {net} {
    return [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
}

proc net_wire {net} {
    set box [$net getTermBBox]
    return [expr {[$box dx] + [$box dy]}]
}

# Enable gates below a tree buffer, through buffers but not through gates,
# or "mixed" when a free gate or any other sink lies below
proc gates_below {inst} {
    global gate_delay_below
    set name [$inst getName]
    if {[info exists gate_delay_below($name)]} {
        return $gate_delay_below($name)
    }
    set gates {}
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL"} {
        foreach iterm [net_loads $net] {
            set load [$iterm getInst]
            if {[is_enable_gate $load] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend gates $load
            } elseif {[is_dummy_load $load]} {
                continue
            } elseif {[regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
                set below [gates_below $load]
                if {$below eq "mixed"} {
                    set gates mixed
                    break
                }
                lappend gates {*}$below
            } else {
                set gates mixed
                break
            }
        }
    }
    set gate_delay_below($name) $gates
    return $gates
}

# Buffers below an enable gate already stop with it.
proc below_enable_gate {inst} {
    while 1 {
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set inst [net_driver [$input getNet]]
        if {$inst eq "NULL" || ([is_clock_gate $inst] && ![is_enable_gate $inst])} {
            return 0
        }
        if {[is_enable_gate $inst]} {
            return 1
        }
    }
}

# Loads and wire that a net takes on from the moved buffers below it
proc moved_fanout {net} {
    global gate_delay_moved
    set count 0
    foreach iterm [net_loads $net] {
        set load [$iterm getInst]
        if {[info exists gate_delay_moved([$load getName])]} {
            incr count [moved_fanout [[$load findITerm X] getNet]]
        } else {
            incr count
        }
    }
    return $count
}

proc moved_wire {net} {
    global gate_delay_moved
    set wire 0
    foreach iterm [net_loads $net] {
        set load [$iterm getInst]
        if {[info exists gate_delay_moved([$load getName])]} {
            set output [[$load findITerm X] getNet]
            incr wire [expr {[net_wire $output] + [moved_wire $output]}]
        }
    }
    return $wire
}

# Late clock arrival at a pin, one corner
proc gate_delay_arrival {pin corner} {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    sta::with_output_to_variable report [list report_arrival -scene $corner $pin]
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $report -> arrival]} {
        error "no $clock arrival at [get_full_name $pin] in corner $corner: $report"
    }
    return $arrival
}

# One buffer more or less at the end of a gate's chain, next to its loads.
# A new buffer sits on the gate until legalization.
proc add_gate_delay {gate master} {
    global gate_delay_ends gate_delay_index
    set block [ord::get_db_block]
    set end $gate_delay_ends($gate)
    set loads [net_loads $end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] gate_delay_$gate_delay_index]
    set net [odb::dbNet_create $block gate_delay_net_$gate_delay_index]
    incr gate_delay_index
    $net setSigType CLOCK
    [$buffer findITerm A] connect $end
    [$buffer findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation {*}[[$block findInst $gate] getLocation]
    $buffer setPlacementStatus PLACED
    set gate_delay_ends($gate) $net
}

proc drop_gate_delay {gate} {
    global gate_delay_ends
    set end $gate_delay_ends($gate)
    set buffer [net_driver $end]
    if {![string match gate_delay_* [$buffer getName]]} {
        return 0
    }
    set input [[$buffer findITerm A] getNet]
    foreach iterm [net_loads $end] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $end
    set gate_delay_ends($gate) $input
    return 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array unset gate_delay_below
array unset gate_delay_moved
array unset gate_delay_ends
if {![info exists gate_delay_index]} {
    set gate_delay_index 0
}

# Candidates. A buffer above many gates costs a copy below each of them for
# one buffer saved, so the most shared ones stay. On the r43 placement the
# limit of 20 puts 1,800 buffers below the gates for 470 taken out, and the
# 21 buffers above more gates would need about 700 copies more.
set gate_delay_copies 20
set gate_delay_candidates {}
foreach inst [$block getInsts] {
    if {![regexp {^(delaybuf|clock_balance)_} [$inst getName]]} continue
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [below_enable_gate $inst]} continue
    set gates [gates_below $inst]
    if {$gates eq "mixed" || [llength $gates] == 0 || [llength $gates] > $gate_delay_copies} continue
    set gate_delay_moved([$inst getName]) [llength $gates]
    lappend gate_delay_candidates $inst
}

# Taking a buffer out puts its loads and its output wire on its driver's
# net. That slows any other subtree on the net, whose gate has no chain to
# trim afterwards, so a buffer stays where it would add more wire beside
# such a subtree than the tree's own buffer spacing. Many chains run from
# the trunk to gates several hundred microns away, and their last buffer
# drives that wire. The kit's Liberty also limits every output to a fanout
# of 8.
set gate_delay_kept 0
while 1 {
    set changed 0
    foreach inst $gate_delay_candidates {
        if {![info exists gate_delay_moved([$inst getName])]} continue
        set net [[$inst findITerm A] getNet]
        set driver [net_driver $net]
        if {$driver ne "NULL" && [info exists gate_delay_moved([$driver getName])]} continue
        set siblings 0
        set widest ""
        set widest_wire -1
        foreach iterm [net_loads $net] {
            set load [$iterm getInst]
            set name [$load getName]
            if {[info exists gate_delay_moved($name)]} {
                set output [[$load findITerm X] getNet]
                set wire [expr {[net_wire $output] + [moved_wire $output]}]
                if {$wire > $widest_wire} {
                    set widest $name
                    set widest_wire $wire
                }
            } elseif {![is_dummy_load $load]} {
                set siblings 1
            }
        }
        if {[moved_fanout $net] <= 8
            && (!$siblings || [moved_wire $net] <= $clock_buffer_distance * $dbu)} continue
        unset gate_delay_moved($widest)
        incr gate_delay_kept
        set changed 1
    }
    if {!$changed} break
}

# Chain of each gate, nearest buffer first
set gate_delay_chains [dict create]
set gate_delay_taken {}
foreach inst $gate_delay_candidates {
    if {![info exists gate_delay_moved([$inst getName])]} continue
    lappend gate_delay_taken $inst
    foreach gate [gates_below $inst] {
        dict lappend gate_delay_chains [$gate getName] [[$inst getMaster] getName]
    }
}
set shared 0
foreach inst $gate_delay_taken {
    if {$gate_delay_moved([$inst getName]) > 1} {
        incr shared
    }
}
puts "gate delays: [llength $gate_delay_taken] delay buffers above [dict size $gate_delay_chains] enable gates\
    move below them, $shared of them above several gates, $gate_delay_kept kept for their wire or fanout"

# Arrival at each gate's loads before the move. For a buffer load we take
# its output, since its delay depends on what drives it.
set gate_delay_loads [dict create]
dict for {gate masters} $gate_delay_chains {
    foreach iterm [net_loads [[[$block findInst $gate] findITerm GCLK] getNet]] {
        set load [$iterm getInst]
        set output [$load findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            set pin [$load getName]/X
        } else {
            set pin [$load getName]/[[$iterm getMTerm] getName]
        }
        foreach corner $corners {
            dict set gate_delay_loads $gate $pin $corner [gate_delay_arrival [get_pins $pin] $corner]
        }
    }
}

# Buffers out, each one's loads onto its input net
foreach inst $gate_delay_taken {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [net_loads $output] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Chains below the gates
dict for {gate masters} $gate_delay_chains {
    set gate_delay_ends($gate) [[[$block findInst $gate] findITerm GCLK] getNet]
    foreach master $masters {
        add_gate_delay $gate $master
    }
}
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement

# The gates' loads now arrive up to 0.3 ns off, as the drivers above
# the gates see other loads and wires and each gate drives one buffer. Each
# chain gains or loses the buffers that bring its loads closest at both
# corners, with a buffer's step as in balance_clock.tcl.
set gate_delay_step(slow) 0.10
set gate_delay_step(fast) 0.055
set gate_delay_rounds 2
for {set round 0} {$round <= $gate_delay_rounds} {incr round} {
    set changes 0
    foreach corner $corners {
        set gate_delay_shifts($corner) {}
    }
    dict for {gate pins} $gate_delay_loads {
        foreach corner $corners {
            set total 0.0
            dict for {pin before} $pins {
                set offset [expr {[gate_delay_arrival [get_pins $pin] $corner] - [dict get $before $corner]}]
                lappend gate_delay_shifts($corner) $offset
                set total [expr {$total + $offset}]
            }
            set gate_shift($corner) [expr {$total / [dict size $pins]}]
        }
        if {$round == $gate_delay_rounds} continue
        set best 0
        set best_miss [expr {max(abs($gate_shift(slow)), abs($gate_shift(fast)))}]
        foreach count {-1 1 -2 2 -3 3 -4 4} {
            set miss [expr {max(abs($gate_shift(slow) + $count * $gate_delay_step(slow)),
                abs($gate_shift(fast) + $count * $gate_delay_step(fast)))}]
            if {$miss < $best_miss - 0.01} {
                set best $count
                set best_miss $miss
            }
        }
        for {set count 0} {$count < abs($best)} {incr count} {
            if {$best > 0} {
                add_gate_delay $gate [lindex [dict get $gate_delay_chains $gate] end]
            } elseif {![drop_gate_delay $gate]} {
                break
            }
            incr changes
        }
    }
    foreach corner $corners {
        set values [lsort -real $gate_delay_shifts($corner)]
        puts [format "gate delays round %d, %s corner: the gates' loads move %.3f to %.3f ns, median %.3f ns" \
            $round $corner [lindex $values 0] [lindex $values end] [lindex $values [expr {[llength $values] / 2}]]]
    }
    if {$changes == 0} break
    puts "gate delays round $round: $changes buffers added or dropped"
    detailed_placement -max_displacement $legalize_displacement
    estimate_parasitics -placement
}

set buffers 0
foreach inst [$block getInsts] {
    if {[string match gate_delay_* [$inst getName]]} {
        incr buffers
    }
}
puts "gate delays: [llength $gate_delay_taken] buffers taken out, $buffers placed below\
    [dict size $gate_delay_chains] gates"
