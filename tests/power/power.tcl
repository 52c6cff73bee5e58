# Power of one bench window, annotated from its SAIF, at the typical corner
source $::env(FLOW_SETUP)

read_db $::env(POWER_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_sdc $sdc_func

# Before the clock tree a clock port drives its sinks directly, and the
# clocks stay ideal. After it, the port drives buffers or inverters.
set block [ord::get_db_block]
set trees 0
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set tree 0
    foreach load [[[$block findBTerm $port] getNet] getITerms] {
        set cell [get_lib_cells -quiet */[[[$load getInst] getMaster] getName]]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            set tree 1
        }
    }
    incr trees $tree
}
if {$trees == [llength [all_clocks]]} {
    set_propagated_clock [all_clocks]
    puts "clock tree found, clocks propagated"
} elseif {$trees == 0} {
    puts "no clock tree, clocks ideal"
} else {
    error "only $trees of [llength [all_clocks]] clocks have a tree"
}

# Parasitics. A routed database is extracted at nominal RC, the typical
# corner's, and a placed one gets the placement estimate.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "SPEF $::env(POWER_SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    set spef [file rootname $::env(POWER_DB)].power.spef
    write_spef $spef
    read_spef $spef
    set parasitics "extraction of the routed wires"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Annotation, overall and on the clock pins of registers and clock gates
sta::with_output_to_variable annotation {
    report_activity_annotation -report_unannotated
}
set unannotated {}
set annotated 0
set listing 0
foreach line [split $annotation \n] {
    set line [string trim $line]
    if {$line eq "Unannotated pins:"} {
        set listing 1
    } elseif {$listing && [llength $line] == 1} {
        lappend unannotated $line
    } elseif {[regexp {^saif\s+(\d+)$} $line -> count]} {
        set annotated $count
    }
}
set clock_pins [get_pins -hierarchical -filter "is_clock == 1"]
set clock_total [llength $clock_pins]
set clock_missing 0
set missing [dict create]
foreach pin $unannotated {
    dict set missing $pin 1
}
foreach pin $clock_pins {
    if {[dict exists $missing [get_full_name $pin]]} {
        incr clock_missing
    }
}
set pins [expr {$annotated + [llength $unannotated]}]

# Design and macro power
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] internal switching leakage total
set macros {}
foreach master $macro_masters {
    lappend macros {*}[get_cells -hierarchical -filter "ref_name == $master"]
}
set macro_power 0.0
foreach macro $macros {
    set macro_power [expr {$macro_power + [lindex [sta::instance_power $macro $scene] 3]}]
}
report_power
report_power -instances $macros

set channel [open $::env(POWER_RESULT) w]
puts $channel "parasitics {$parasitics}"
puts $channel "pins $pins"
puts $channel "annotated $annotated"
puts $channel "clock_pins $clock_total"
puts $channel "clock_missing $clock_missing"
puts $channel "macros [llength $macros]"
puts $channel "total $total"
puts $channel "macro_power $macro_power"
puts $channel "cell_power [expr {$total - $macro_power}]"
close $channel
