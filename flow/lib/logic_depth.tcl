# Register-to-register logic depth of the synthesized netlist, slow corner, no wires
source $::env(FLOW_SETUP)
set report_dir $build_dir/reports
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/1_synth.v"}]
set limit_ns 7.0

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $libs(slow) {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_name
read_sdc $sdc_func

# Worst path into every endpoint, one line for each group of start and end
# registers that differ only in their bit numbers
proc depth_table {file} {
    global limit_ns
    set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
    set rows {}
    set seen [dict create]
    foreach path $paths {
        set end_pin [get_full_name [get_property $path endpoint]]
        if {[string match */RESET_B $end_pin]} {
            continue
        }
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        if {$arrival < $limit_ns} {
            continue
        }
        set start_pin [get_full_name [get_property $path startpoint]]
        set start_group [regsub -all {[0-9]+} [regsub {\$_.*} $start_pin {}] N]
        set end_group [regsub -all {[0-9]+} [regsub {\$_.*} $end_pin {}] N]
        if {[dict exists $seen "$start_group $end_group"]} {
            continue
        }
        dict set seen "$start_group $end_group" 1
        lappend rows [list $arrival $start_pin $end_pin]
    }
    set channel [open $file w]
    puts $channel "arrival_ns start end"
    foreach row [lsort -real -decreasing -index 0 $rows] {
        puts $channel [format "%.2f %s %s" {*}$row]
    }
    close $channel
}

# Nets of high fanout count as mapped, so a netlist mapped without buffers
# shows them as long paths
depth_table $report_dir/logic_depth.txt
