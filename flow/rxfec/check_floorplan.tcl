# Holds a placed rxfec database and the flow's settings to the floorplan and scan targets
source $::env(FLOW_SETUP)
source [file dirname [info script]]/../lib/common.tcl

load_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

proc judge {name ok detail} {
    global failures
    puts [format "%-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} {
        lappend failures $name
    }
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[[$inst getMaster] getType] ni {CORE_SPACER}} {
        lappend cells $inst
    }
}

# Utilization: standard-cell area over the core less the macros
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / $dbu / $dbu}]
}
set free_area [expr {[$core dx] * [$core dy] / $dbu / $dbu - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
judge utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% against %.0f%% +- %.0f" [expr {100 * $utilization}] [expr {100 * $target_utilization}] \
        [expr {100 * $utilization_tolerance}]]

# Keep-outs: no cell within the halo of a macro or inside a blockage
set intruders {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders [$inst getName]
        }
    }
    foreach blockage [$block getBlockages] {
        set keep [$blockage getBBox]
        if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax]
            && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
            lappend intruders [$inst getName]
        }
    }
}
judge keep-outs [expr {[llength $intruders] == 0 && [llength [$block getBlockages]] > 0}] \
    "[llength [$block getBlockages]] blockages, [llength $intruders] cells inside keep-outs [lrange $intruders 0 2]"

# Pin sides, and the south and north pins within the margin spans
set west_edge [lindex [lsort -real [lmap macro $macros {[$macro getBBox] xMin}]] 0]
set east_edge [lindex [lsort -real [lmap macro $macros {[$macro getBBox] xMax}]] end]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set in_margin [expr {[$box xMax] <= $west_edge || [$box xMin] >= $east_edge}]
    switch -glob -- $name {
        clk_rx - rst_rx_n - rx_* {set ok [expr {$x == [$die xMin] || [$box xMin] == [$die xMin]}]}
        out_* {set ok [expr {[$box xMax] == [$die xMax]}]}
        clk_core - rst_core_n - clk_axi - rst_axi_n - axi_* - irq {set ok [expr {[$box yMin] == [$die yMin] && $in_margin}]}
        test_mode - scan_en - scan_in* - scan_out* {set ok [expr {[$box yMax] == [$die yMax] && $in_margin}]}
        default {set ok 0}
    }
    if {!$ok} {
        lappend misplaced $name
    }
    foreach pin [$bterm getBPins] {
        foreach pin_box [$pin getBoxes] {
            set layer [$pin_box getTechLayer]
            if {[$layer getRoutingLevel] < [[[ord::get_db_tech] findLayer [lindex $signal_layers 0]] getRoutingLevel]
                || [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer [lindex $signal_layers end]] getRoutingLevel]} {
                lappend misplaced "$name on [$layer getName]"
            }
        }
    }
}
judge pins [expr {[llength $misplaced] == 0}] "[llength [$block getBTerms]] ports, misplaced: [lrange $misplaced 0 4]"

# Macro orientation: the signal pins of every macro face a macro across a
# channel whose pins face back
proc pin_side {macro} {
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    set box [$macro getBBox]
    return [expr {$sum / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}]
}
set unfaced {}
foreach macro $macros {
    set box [$macro getBBox]
    set side [pin_side $macro]
    set faced 0
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $macro || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
        set gap [expr {($side eq "south" ? [$box yMin] - [$other_box yMax] : [$other_box yMin] - [$box yMax]) / $dbu}]
        set back [expr {$side eq "south" ? "north" : "south"}]
        if {$gap >= $channel_range_min && $gap <= $channel_range_max && [pin_side $other] eq $back} {
            set faced 1
        }
    }
    if {!$faced} {
        lappend unfaced "[$macro getName] ([$macro getOrient], pins [pin_side $macro])"
    }
}
judge orientation [expr {[llength $unfaced] == 0}] "[llength $macros] macros, not facing a channel: [lrange $unfaced 0 2]"

# Scan chains: trace each from scan_in through buffers to scan_out
read_constraints $sdc_func
proc chain_successors {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set next [chain_successors [$port getNet]]
    set domains {}
    set length 0
    set last ""
    while {[llength $next] == 1 && ![string match scan_out* [lindex $next 0]]} {
        set flop [lindex $next 0]
        incr length
        set last [$flop getName]
        foreach clock [get_property [get_pins [$flop getName]/CLK] clocks] {
            dict incr domains [get_name $clock]
        }
        set next [chain_successors [[$flop findITerm Q] getNet]]
        if {$length > 100000} break
    }
    if {[llength $next] != 1 || [lindex $next 0] ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\] ($next)"
    } elseif {[dict size $domains] != 1} {
        lappend chain_faults "chain $chain mixes clocks [dict keys $domains]"
    } elseif {[string match $sync_first_stage $last]} {
        lappend chain_faults "chain $chain ends on $last"
    } else {
        dict lappend lengths [dict keys $domains] $length
    }
}
set summary [lmap {clock sizes} $lengths {string cat "$clock " [join $sizes /]}]
foreach {clock sizes} $lengths {
    if {[tcl::mathfunc::max {*}$sizes] > 1.05 * [tcl::mathfunc::min {*}$sizes] + 1} {
        lappend chain_faults "chains of $clock are not balanced"
    }
}
judge scan [expr {[llength $chain_faults] == 0}] "[join $summary {, }] [lrange $chain_faults 0 2]"

# Routing layers: the flow's signal layers and any signal wire lie in the allowed range
set tech [ord::get_db_tech]
set lowest [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set layer_faults {}
foreach layer $route_layers {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < $lowest || $level > $highest} {
        lappend layer_faults "flow routes on $layer"
    }
}
set decoder [odb::dbWireDecoder]
set wire_steps [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step ni $wire_steps} continue
        set level [[$decoder getLayer] getRoutingLevel]
        if {$level < $lowest || $level > $highest} {
            lappend layer_faults "[$net getName] on [[$decoder getLayer] getName]"
            break
        }
    }
}
judge layers [expr {[llength $layer_faults] == 0}] "signals on [join $signal_layers { to }], flow routes [join $route_layers {, }] [lrange $layer_faults 0 2]"

if {[llength $failures]} {
    error "floorplan check failed: [join $failures {, }]"
}
puts "floorplan check passed"
