source [file dirname [info script]]/load.tcl
load_stage 11_global_route
source $flow_dir/plan.tcl
source $flow_dir/routing.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
route_in_detail 12_detail_route
check_placement
global_connect

save_stage 12_detail_route
