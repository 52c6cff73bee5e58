# Wire capacitance of every routed signal net, from the global-route
# estimate and from extraction, with the detailed route's length on each
# layer, for flow/rxfec/correlate_rc.py
source $::env(FLOW_SETUP)
source [file dirname [info script]]/../lib/common.tcl
set_thread_count $threads

load_views
read_db $::env(CHECK_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {![grt::have_routes]} {
    error "$::env(CHECK_DB) holds no global routes"
}

# Nominal estimate and nominal extraction, both at the slow corner's scene
estimate_parasitics -global_routing
set scene [sta::cmd_scene]
foreach net [get_nets *] {
    set estimate([get_full_name $net]) [$net wire_capacitance $scene max]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set spef [file rootname $::env(RC_CSV)].spef
write_spef $spef
read_spef $spef

set tech [ord::get_db_tech]
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] != 0} {
        lappend routing_layers [$layer getNumber] [$layer getName]
    }
}
set channel [open $::env(RC_CSV) w]
puts $channel "net,estimate_pf,extracted_pf,[join [dict values $routing_layers] ,]"
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} {
        continue
    }
    set name [get_full_name $net]
    set lengths [drt::route_layer_lengths [$db_net getWire]]
    set row [list [string map {, _} $name] $estimate($name) [$net wire_capacitance $scene max]]
    foreach number [dict keys $routing_layers] {
        lappend row [ord::dbu_to_microns [lindex $lengths $number]]
    }
    puts $channel [join $row ,]
}
close $channel
