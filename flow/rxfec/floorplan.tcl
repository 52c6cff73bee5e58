# rxfec floorplan: three strips of bank lane rows, then the syndrome island in the south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros by role, found by name and checked by master. The names end in
# the bank and macro index (or the syndrome memory index), wherever the
# hierarchy puts them.
proc find_macros {pattern master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp -- "(?:^|\\.)$pattern" [$inst getName] -> group index]} continue
        if {[[$inst getMaster] getName] ne $master} {
            error "[$inst getName] is a [[$inst getMaster] getName], not a $master"
        }
        dict set found $group $index $inst
    }
    dict for {group macros} $found {
        if {[dict size $macros] != 4} {
            error "expected four macros in group $group of $pattern, found [dict size $macros]"
        }
        dict set found $group [lmap index [lsort [dict keys $macros]] {dict get $macros $index}]
    }
    return $found
}
set banks [find_macros $bank_macro_pattern $bank_master]
set syndrome_macros [dict get [find_macros $syndrome_macro_pattern $syndrome_master] {}]
if {[lsort [dict keys $banks]] ne {0 1 2}} {
    error "expected banks 0 to 2, found [dict keys $banks]"
}

# A quad is two pairs that face a channel: the upper pair keeps the pins on
# its south edge (R0) and the lower pair is mirrored to put them on its north
# edge (MX). Quads are centred between the margins and stacked from the top.
proc snap {value pitch} {
    return [expr {round(floor($value / $pitch + 1e-6)) * $pitch}]
}
proc place_quad {macros top channel} {
    global core_left core_right dbu macro_column_gap site_width
    set master [[lindex $macros 0] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set west [snap [expr {($core_left + $core_right - 2 * $width - $macro_column_gap) / 2}] $site_width]
    set east [snap [expr {$west + $width + $macro_column_gap}] $site_width]
    set upper [snap [expr {$top - $height}] 0.01]
    set lower [snap [expr {$upper - $channel - $height}] 0.01]
    foreach inst $macros x [list $west $east $west $east] y [list $upper $upper $lower $lower] \
        orientation {R0 R0 MX MX} {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    }

    # The gap between the columns beside the macros is a routing corridor
    # between the channels, so no cell is placed in it.
    foreach y [list $upper $lower] {
        create_blockage -region [list [expr {$west + $width}] $y $east [expr {$y + $height}]]
    }
    return [list $west [expr {$east + $width}] $lower $top]
}
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# Strips are built from macro rows of one lane pair each, so that a lane's
# three banks lie close together: lanes 0 and 1 of banks 0 to 2 in the north,
# lanes 2 and 3 below them, and the syndrome island in the south.
proc lanes {bank first} {
    global banks
    return [lrange [dict get $banks $bank] $first [expr {$first + 1}]]
}
set strip_macros [list [concat [lanes 0 0] [lanes 1 0]] [concat [lanes 2 0] [lanes 0 2]] \
    [concat [lanes 1 2] [lanes 2 2]] $syndrome_macros]
set strips {}
set top $core_top
foreach macros $strip_macros \
    channel [list {*}$bank_channels $island_channel] {
    set extent [place_quad $macros $top $channel]
    lappend strips $extent
    set top [expr {[lindex $extent 2] - $strip_gap}]
}
if {$top + $strip_gap < $core_bottom} {
    error "the macro strips need [expr {$core_bottom - $top - $strip_gap}] um more core height"
}

# The back-to-back gaps between strips hold no cells.
foreach upper [lrange $strips 0 end-1] lower [lrange $strips 1 end] {
    set west [expr {max([lindex $upper 0], [lindex $lower 0])}]
    set east [expr {min([lindex $upper 1], [lindex $lower 1])}]
    create_blockage -region [list $west [lindex $lower 3] $east [lindex $upper 2]]
}

# Pins
proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary -decreasing $names]
}
set bank_west [lindex $strips 0 0]
set bank_east [lindex $strips 0 1]
set west_margin [list $core_left [expr {$bank_west - $pin_guard}]]
set east_margin [list [expr {$bank_east + $pin_guard}] $core_right]

# West edge: the line input, bus bits in order from the north
lassign $pin_span_west low high
set_io_pin_constraint -region left:$low-$high -group -order \
    -pin_names [concat clk_rx rst_rx_n rx_valid [ports rx_data*]]

# East edge: the corrected stream, in the same order
lassign $pin_span_east low high
set_io_pin_constraint -region right:$low-$high -group -order \
    -pin_names [concat out_valid out_frame_start [ports out_status*] [ports out_data*]]

# South edge: clocks, resets and the register port below the east margin
set_io_pin_constraint -region bottom:[join $east_margin -] \
    -pin_names [concat clk_core rst_core_n clk_axi rst_axi_n [ports axi_*] irq]

# North edge: test mode and the chain ends above both margins
set chain_ends_west {}
set chain_ends_east {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set side [expr {$chain < $scan_chains / 2 ? "chain_ends_west" : "chain_ends_east"}]
    lappend $side "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region top:[join $west_margin -] -pin_names [concat test_mode scan_en $chain_ends_west]
set_io_pin_constraint -region top:[join $east_margin -] -pin_names $chain_ends_east

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4}
