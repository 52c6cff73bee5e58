# Small picture of a routed database for the README
source $::env(FLOW_SETUP)
source [file dirname [info script]]/common.tcl
load_views
read_db $build_dir/6_final.odb
save_image -resolution 3.84 $::env(PICTURE)
