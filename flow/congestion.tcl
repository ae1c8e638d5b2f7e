source [file dirname [info script]]/load.tcl
load_stage $::env(REPORT_STAGE)
source $flow_dir/plan.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $layout_dir/$::env(REPORT_STAGE)_congestion.rpt \
  -guide_file $layout_dir/$::env(REPORT_STAGE).guide -verbose
