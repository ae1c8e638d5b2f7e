source [file dirname [info script]]/load.tcl
load_stage 8_scan_chains
source $flow_dir/plan.tcl

# the fences have placed their units; they are lifted so that repair, the clock tree and
# hold buffers can put cells among those units, which they could not join otherwise
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# a buffer at each port that switches, placed at its pin, so that the tree, global routing and
# the repairs see each port's wire from here on; repair_design then sizes it for that wire. The
# test inputs are held by case analysis in this mode, and buffer_ports would pass them over
set_routing_layers -signal $signal_layers -clock $signal_layers
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
buffer_ports
estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
optimize_mirroring
check_placement
global_connect

save_stage 9_detail_place
write_verilog $layout_dir/9_detail_place.v
