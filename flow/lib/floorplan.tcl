# Floorplan stage: outline, tracks, macros, pins and scan cells
source $::env(FLOW_SETUP)
source [file dirname [info script]]/common.tcl
set block_dir [file dirname $::env(FLOW_SETUP)]
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $threads

load_views
read_verilog $build_dir/1_synth.v
link_design $design_name
read_constraints $sdc_func

# Outline
set die_width [expr {$core_width + 2 * $core_offset_x}]
set die_height [expr {$core_height + 2 * $core_offset_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_offset_x $core_offset_y [expr {$core_offset_x + $core_width}] [expr {$core_offset_y + $core_height}]]

# The kit's own track pitches miss the cells' pin grid, so the signal layers
# get tracks at the site width and the row pitch's ninth.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros, keep-outs and pins of the block
source $block_dir/floorplan.tcl
check_macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
remove_blocked_rows

# One tie cell for each constant pin, so that placement puts it beside its pin
repair_tie_fanout [join $tie_low /]
repair_tie_fanout [join $tie_high /]

# Scan flip-flops replace the plain ones now, so that placement sees their
# size. They are stitched after global placement.
scan_replace

write_db $build_dir/2_floorplan.odb
