# Power grid stage
source $::env(FLOW_SETUP)
source [file dirname [info script]]/common.tcl
set block_dir [file dirname $::env(FLOW_SETUP)]
set_thread_count $threads

read_db $build_dir/2_floorplan.odb
source $block_dir/pdn.tcl
pdngen
check_supplies {VDD VSS} floorplan

write_db $build_dir/3_pdn.odb
