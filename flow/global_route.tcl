source [file dirname [info script]]/load.tcl
load_stage 10_cts 0
source $flow_dir/plan.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $layout_dir/11_global_route_congestion.rpt
estimate_parasitics -global_routing
read_timed_constraints

# as after the tree, the test controls are free, and hold waits for the routed wires
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

global_route -start_incremental
repair_timing -setup
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas
check_placement
global_connect

save_stage 11_global_route
