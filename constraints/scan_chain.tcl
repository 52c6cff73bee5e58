# Clock domain of a scan chain end, read from the netlist

# Each chain keeps to one clock domain, so the clock of the register behind
# scan_out[k], or ahead of scan_in[k], is the clock of chain k. A port that
# reaches no register yet (before stitching) has no clock.
proc chain_clock {port} {
    if {[get_property $port direction] eq "input"} {
        # Antenna diodes on the input's wires are endpoints without a clock pin
        set pins {}
        foreach cell [get_fanout -from $port -endpoints_only -flat -only_cells] {
            lappend pins {*}[get_pins -quiet [get_full_name $cell]/CLK]
        }
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    set clocks {}
    foreach pin $pins {
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] > 1} {
        error "[get_full_name $port] reaches registers of clocks $clocks"
    }
    return $clocks
}
