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
proc scan_domain_sizes {} {
    set sizes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set pin [get_pins [$inst getName]/CLK]
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[llength $clocks] != 1} {
            error "[$inst getName] is reached by clocks {$clocks}"
        }
        dict incr sizes [lindex $clocks 0]
    }
    return $sizes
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

# Every chain is stitched, and none ends on the first stage of a
# synchronizer, whose output must feed its second stage alone.
proc check_chain_ends {chains first_stage} {
    set block [ord::get_db_block]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm "scan_out\[$chain\]"]
        set driver ""
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
        if {$driver eq ""} {
            error "scan_out\[$chain\] is not stitched"
        }
        if {[string match $first_stage $driver]} {
            error "chain $chain ends on the synchronizer stage $driver"
        }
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

# The stitcher can end a chain on the first stage of a synchronizer, whose
# output must feed its second stage alone. Such a chain is mended by moving
# the nearest flip-flop before it that is no first stage to the chain's end.
# This runs right after stitching, while every chain link is still a plain
# net from one flip-flop to the next.
proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc move_to_chain_end {port inst} {
    set in [$inst findITerm SCD]
    set in_net [$in getNet]
    set out_net [[output_driver_of $inst] getNet]
    set next_in ""
    foreach iterm [$out_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next_in $iterm
        }
    }
    set last_net [$port getNet]
    $next_in disconnect
    $next_in connect $in_net
    $in disconnect
    $in connect $last_net
    $port disconnect
    $port connect $out_net
    puts "[$port getName] now ends on [$inst getName]"
}

proc output_driver_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "[$inst getName] drives no net"
}

proc mend_chain_ends {chains first_stage} {
    set block [ord::get_db_block]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm "scan_out\[$chain\]"]
        set driver [output_driver [$port getNet]]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        while {[string match $first_stage [$inst getName]]} {
            set inst [[output_driver [[$inst findITerm SCD] getNet]] getInst]
        }
        if {$inst ne [$driver getInst]} {
            move_to_chain_end $port $inst
        }
    }
}
