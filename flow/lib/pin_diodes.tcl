# Antenna diodes at the macros
#
# check_antennas sees neither the metal nor the gates inside the SRAMs, and
# an SRAM's own input wire takes up to 41% of the kit's cumulative limit, so
# repair_antennas leaves faults on macro nets that the kit's rules find in
# the GDS. We therefore put a diode beside every macro input pin and beside
# every gate that a macro output drives, before the route, so that the
# protection does not depend on where the router takes the net. Tied inputs
# get one too, since legalization can move a tie cell away from its pin.

set pin_diode_master sg13g2_antennanp
set pin_diode_prefix macro_pin_diode_
# A diode counts when its pin lies within this distance of the protected
# pin, close enough that Metal1 or Metal2 joins them.
set pin_diode_reach 20.0

proc pin_diode_position {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return {}
    }
    return [list $x $y]
}

# Macro input pins, and input pins that a macro output drives
proc pin_diode_targets {} {
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            switch [$iterm getIoType] {
                INPUT {
                    lappend targets $iterm
                }
                OUTPUT {
                    foreach load [$net getITerms] {
                        set master [[$load getInst] getMaster]
                        if {[$master isBlock] || [$master getName] eq $::pin_diode_master} continue
                        if {[$load getIoType] eq "INPUT"} {
                            lappend targets $load
                        }
                    }
                }
            }
        }
    }
    return $targets
}

# The diode within reach of a pin, or {}
proc pin_diode_guard {iterm} {
    global pin_diode_master pin_diode_reach
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set position [pin_diode_position $iterm]
    if {$position eq {}} {
        return {}
    }
    lassign $position x y
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        set master [[$inst getMaster] getName]
        if {$master ne $pin_diode_master} continue
        set other_position [pin_diode_position $other]
        if {$other_position eq {}} continue
        lassign $other_position other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) <= $pin_diode_reach * $dbu} {
            return $inst
        }
    }
    return {}
}

# Free spans of each row: every locked, fixed or firm cell and every
# blockage is taken, and in an ECO round (all) every placed cell as well.
proc pin_diode_rows {all} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] \
            [$box yMax] [$row getOrient]]
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set status [$inst getPlacementStatus]
        if {$status in {LOCKED FIRM FIXED COVER} || ($all && $status eq "PLACED")} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        foreach y [dict keys $rows] {
            set top [lindex [dict get $rows $y] 0 3]
            if {$y < [$box yMax] && $top > [$box yMin]} {
                dict lappend taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    return [list $rows $taken]
}

proc pin_diode_free {taken y left right} {
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# The free site nearest to a pin for a diode of the given width, over the
# rows within reach, or {} when there is none
proc pin_diode_site {rows taken iterm width} {
    global pin_diode_reach
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {round($pin_diode_reach * $dbu)}]
    lassign [pin_diode_position $iterm] x y
    set best {}
    set best_distance $reach
    dict for {row_y pieces} $rows {
        foreach piece $pieces {
            lassign $piece left right site top orient
            set row_distance [expr {abs(($row_y + $top) / 2 - $y)}]
            if {$row_distance >= $best_distance || $x < $left - $reach || $x > $right + $reach} continue
            set last [expr {($right - $left - $width) / $site}]
            set nearest [expr {round(($x - $width / 2.0 - $left) / double($site))}]
            for {set step 0} {$step <= 2 * $reach / $site} {incr step} {
                set index [expr {$step % 2 ? $nearest - ($step + 1) / 2 : $nearest + $step / 2}]
                if {$index < 0 || $index > $last} continue
                set site_x [expr {$left + $index * $site}]
                set distance [expr {$row_distance + abs($site_x + $width / 2 - $x)}]
                if {$distance >= $best_distance} continue
                if {[pin_diode_free $taken $row_y $site_x [expr {$site_x + $width}]]} {
                    set best [list $site_x $row_y $orient]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# Adds the missing diodes and, unless told to keep them, removes our own
# diodes that guard nothing any more, such as those left on the driver's
# side of a buffer that the repair put in front of a macro pin. In an ECO
# round (all) every placed cell keeps its site. Returns the new diodes.
proc place_pin_diodes {report {remove 1} {all 0}} {
    global pin_diode_master pin_diode_prefix
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $pin_diode_master]
    set targets [pin_diode_targets]
    set used [dict create]
    set missing {}
    foreach iterm $targets {
        set guard [pin_diode_guard $iterm]
        if {$guard eq {}} {
            lappend missing $iterm
        } else {
            dict set used [$guard getName] 1
        }
    }

    set removed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {!$remove || ![string match $pin_diode_prefix* $name] || [dict exists $used $name]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }

    # Each diode takes the free site nearest to its pin and is locked there,
    # so legalization moves the other cells instead
    lassign [pin_diode_rows $all] rows taken
    set width [$master getWidth]
    set index 0
    set added {}
    set unplaced {}
    foreach iterm $missing {
        set site [pin_diode_site $rows $taken $iterm $width]
        if {$site eq {}} {
            lappend unplaced "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            continue
        }
        lassign $site x y orient
        dict lappend taken $y [list $x [expr {$x + $width}]]
        while {[$block findInst $pin_diode_prefix$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master $pin_diode_prefix$index]
        [$diode findITerm A] connect [$iterm getNet]
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus LOCKED
        lappend added $diode
    }

    set channel [open $report a]
    puts $channel [format "%s: %d pins to guard, %d diodes in place, %d diodes added, %d removed, %d without a free site" \
        [clock format [clock seconds] -format %H:%M:%S] [llength $targets] [dict size $used] \
        [llength $added] $removed [llength $unplaced]]
    foreach name [lrange $unplaced 0 19] {
        puts $channel "  no free site within reach: $name"
    }
    close $channel
    return $added
}

# Legalization can move a protected gate that a repair placed on an illegal
# site far from the diode put beside it (on r76's repaired route, a wire
# buffer moved up to 385 um), so after it the missing diodes are put on free
# sites among the placed cells, which needs no further legalization.
proc legalize_with_pin_diodes {report} {
    place_pin_diodes $report
    detailed_placement
    place_pin_diodes $report 1 1
}

# Stops the flow when a guarded pin has no diode within reach
proc check_pin_diodes {report} {
    set targets [pin_diode_targets]
    set missing {}
    foreach iterm $targets {
        if {[pin_diode_guard $iterm] eq {}} {
            lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set channel [open $report a]
    puts $channel "check: [llength $targets] pins to guard, [llength $missing] without a diode within reach"
    foreach name [lrange $missing 0 19] {
        puts $channel "  $name"
    }
    close $channel
    if {[llength $missing]} {
        error "[llength $missing] macro pins or macro loads have no antenna diode within reach, such as [lrange $missing 0 2]"
    }
}
