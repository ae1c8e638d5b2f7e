source [file dirname [info script]]/load.tcl
load_stage 1_setup
source $flow_dir/plan.tcl

initialize_floorplan -die_area $die_outline -core_area $core_outline -site CoreSite

# tracks on the cells' grid rather than the platform's
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# placer and router work on the bounding box, so the notch is closed to them on every layer
set block [ord::get_db_block]
create_blockage -region [list $die_notch_x $die_south_top $die_x1 $die_y1]

# the polygon die brings its own obstructions, flush with the notch edge, and the router counts
# every notch pin that touches one as a short; on the pin layer that one is removed, and each
# layer's own obstruction starts one minimum spacing off the edge, so no metal can cross it
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved] && [[[$obstruction getBBox] getTechLayer] getName] eq $side_pin_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set clearance [$layer getSpacing]
    odb::dbObstruction_create $block $layer [expr {round($die_notch_x * $dbu) + $clearance}] \
      [expr {round($die_south_top * $dbu) + $clearance}] [expr {round($die_x1 * $dbu)}] [expr {round($die_y1 * $dbu)}]
  }
}

save_stage 2_floorplan
