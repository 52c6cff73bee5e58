# rxfec clock trees
#
# The clock gates are instances in the netlist (decoder, update, bank
# control, column pass and the group gates), placed by the placer among
# their registers. The core clock's free registers and the SRAM clock pins
# join them behind a gate that is always open. The builder makes one tree
# from each clock port to the gates, and a tree below each gate, balanced
# together so that every leaf sees the same insertion delay.
#
# The kit's Liberty limits every output to a fanout of 8, which binds the
# tree too, so leaf clusters hold at most 8 sinks.
#
# The tree's nets get no non-default rule. With the builder's rules on,
# global routing took them off again net by net to relieve congestion and
# restarted each time, and never finished.

# Gate copies by location. A gate whose registers are spread over the block
# gets a copy for each patch of them, placed in the middle of its patch, so
# that the tree reaches every gate as a leaf and the gated nets stay short.
# The copies share the gate's clock, enable and test enable.

proc sink_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    return $points
}

# Halve a patch across its longer side until it is small enough. A patch
# is never cut into halves smaller than a leaf cluster, so that a few
# outlying registers do not each get a gate.
proc split_patch {points span count least} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] < 2 * $least || ([llength $points] <= $count && max($width, $height) <= $span)} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    return [concat [split_patch [lrange $points 0 [expr {$half - 1}]] $span $count $least] \
        [split_patch [lrange $points $half end] $span $count $least]]
}

proc place_at_middle {inst points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set box [$inst getBBox]
    set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) - ([$box yMax] - [$box yMin]) / 2}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Gates that drive other gates come after them, so each sees its loads moved
proc gate_order {gate order_name} {
    upvar 1 $order_name order
    if {[dict exists $order $gate]} return
    dict set order $gate pending
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            gate_order $inst order
        }
    }
    dict unset order $gate
    dict set order $gate done
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free core-clock sinks behind an open gate. The registers that no enable
# gates and the SRAM clock pins hang on a gate whose enable is tied high, so
# that every core-clock sink sits below a gate and its subtree. The tree
# then has gate copies alone to balance, and no long chain of delay buffers
# leads to the free registers, whose delay would scale with the corner
# unlike the gated branches.
set core_net [[$block findBTerm clk_core] getNet]
set free_sinks {}
foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match *lgcp* [$master getName]]} continue
    if {[$master isBlock] || [regexp {^sg13g2_s?d[fl]} [$master getName]]} {
        lappend free_sinks $iterm
    }
}
set gate_master [[ord::get_db] findMaster [lindex $free_gate_cell 0]]
set free_gate [odb::dbInst_create $block $gate_master clock_free_gate]
[$free_gate findITerm CLK] connect $core_net
set free_clock [odb::dbNet_create $block clock_free]
$free_clock setSigType CLOCK
[$free_gate findITerm GCLK] connect $free_clock
foreach iterm $free_sinks {
    $iterm disconnect
    $iterm connect $free_clock
}
puts "free core-clock sinks behind clock_free_gate: [llength $free_sinks]"

set order {}
foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        gate_order $inst order
    }
}
set copies 0
foreach gate [dict keys $order] {
    set net [[$gate findITerm GCLK] getNet]
    set patches [split_patch [sink_points $net] [expr {int($clock_gate_span * $dbu)}] $clock_gate_sinks $clock_cluster_size]
    place_at_middle $gate [lindex $patches 0]
    foreach patch [lrange $patches 1 end] {
        incr copies
        set name [$gate getName]_copy$copies
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK GATE SCE} {
            set input [[$gate findITerm $pin] getNet]
            if {$input ne "NULL"} {
                [$copy findITerm $pin] connect $input
            }
        }
        set gated [odb::dbNet_create $block [$net getName]_copy$copies]
        $gated setSigType [$net getSigType]
        [$copy findITerm GCLK] connect $gated
        foreach point $patch {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $gated
        }
        place_at_middle $copy $patch
    }
}
puts "clock gates: [dict size $order], $copies copies added"

# Each copy of the open gate takes its own tie cell, so that no constant
# net runs across the block
set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set ties 0
foreach inst [$block getInsts] {
    if {![string match clock_free_gate* [$inst getName]]} continue
    set tie [odb::dbInst_create $block $tie_master [$inst getName]_tie]
    set high [odb::dbNet_create $block [$inst getName]_enable]
    [$tie findITerm [lindex $tie_high 1]] connect $high
    [$inst findITerm GATE] connect $high
    [$inst findITerm SCE] connect $high
    set box [$inst getBBox]
    $tie setLocation [$box xMax] [$box yMin]
    $tie setPlacementStatus PLACED
    incr ties
}
puts "open gate copies tied high: $ties"
detailed_placement -max_displacement $legalize_displacement

# Tree
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_buffer $clock_leaf_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -apply_ndr none \
    -repair_clock_nets

# Clock buffers over the fanout limit. The builder leaves the root buffer of
# some gate subtrees driving 16 or 32 buffers (63 in run r43), which breaks
# the kit's fanout limit of 8. Each such buffer gets copies on its own input
# net, and its loads are shared out among them by location, at most 8 each.
set split_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    if {[llength [sink_points $net]] > $clock_cluster_size} {
        lappend split_nets $net
    }
}
set split_copies 0
foreach net $split_nets {
    set buffer [[$net getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    set groups [split_patch [sink_points $net] [expr {1 << 30}] $clock_cluster_size 1]
    foreach group [lrange $groups 1 end] {
        incr split_copies
        set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_split$split_copies]
        [$copy findITerm A] connect $input
        set output [odb::dbNet_create $block [$net getName]_split$split_copies]
        $output setSigType CLOCK
        [$copy findITerm X] connect $output
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $output
        }
        place_at_middle $copy $group
    }
}
puts "clock buffers over the fanout limit: [llength $split_nets], $split_copies copies added"
