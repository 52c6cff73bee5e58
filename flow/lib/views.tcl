# Hand-off views of the routed block for one corner: netlist, SDC, SPEF,
# LEF and Liberty. Each corner runs in a session of its own, because with
# several corners loaded the timing model of the fast corner would take
# the slow corner's delays.
source $::env(FLOW_SETUP)
source [file dirname [info script]]/common.tcl
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir
set_thread_count $threads

foreach lib $libs($corner) {
    read_liberty $lib
}
read_db $build_dir/6_final.odb

# Parasitics from the kit's extraction rules, scaled to the corner's RC
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set scale [dict get $corner_rc_scale $corner]
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $view_dir/$design_name.$corner.spef
read_spef $view_dir/$design_name.$corner.spef

# Without the input driving cell, which write_timing_model would count into
# every arc from a port, the clock port's too, and so hide hold misses at
# the chip's level. Port budgets count from the tree's mean arrival.
set view_sdc $view_dir/$design_name.$corner.input.sdc
set source [open $sdc_func]
set target [open $view_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        puts $target $line
    }
}
close $source
close $target
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design_name}_$corner $view_dir/$design_name.$corner.lib
if {$corner eq "slow"} {
    write_verilog $view_dir/$design_name.v
    write_sdc $view_dir/$design_name.sdc
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
}
