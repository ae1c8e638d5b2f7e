# spare cells for fixes in the metal layers alone, after plan.tcl

# cells of one cluster, after the functions that the netlist uses most, with the scan flop that
# every register uses: enough for a fix of a few gates and a register
set spare_mix {
  sg13g2_inv_1 2
  sg13g2_nand2_1 1
  sg13g2_nor2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_a22oi_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_buf_2 1
  sg13g2_buf_4 1
  sg13g2_sdfrbpq_1 1
}
set spare_tie_fanout 8

# cluster pitch along the strips, the lanes beside the image and matrix columns, and the channels
set spare_strip_pitch 300.0
set spare_lane_pitch 180.0
set spare_channel_pitch [expr {$macro_width / 2}]
# the room beside u_last takes registers of the west strip's units; on the derivative's shorter west arm
# more of them spread into it, and clusters there at the lane pitch keep the core reset's tree within
# the control-net reach of their nearest cluster (doc/plan.rst, "Derivative of 12 elements")
set spare_room_pitch [expr {$layout_plan eq "e12" ? $spare_lane_pitch : $spare_strip_pitch}]

# every register lies within this distance of a cluster's point
set spare_reach 250.0

# points along the middle of each logic area, as {x0 y0 x1 y1 pitch}
proc spare_segments {} {
  global core_x0 core_y0 core_x1 core_y1 south_top image_west_x image_east_x notch_x corridor keep_out
  global macro_width macro_height south_rows west_rows table_x image_channels table_channels
  global spare_strip_pitch spare_lane_pitch spare_channel_pitch spare_room_pitch west_fence
  set segments {}

  # west strip with the links and merge, and the room beside the last-time memory, east strip with
  # the drain and control slave
  set west_x [expr {($core_x0 + $image_west_x - $keep_out) / 2}]
  lappend segments [list $west_x $core_y0 $west_x $core_y1 $spare_strip_pitch]
  lassign [lindex $west_fence 2] x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  lappend segments [list $x0 $y $x1 $y $spare_room_pitch]
  set east_x [expr {($image_east_x + $macro_width + $keep_out + $core_x1) / 2}]
  lappend segments [list $east_x $core_y0 $east_x $south_top $spare_strip_pitch]

  # lanes between the image columns and beside the matrix column, up to the notch
  set lane_x [expr {$notch_x - $corridor / 2}]
  lappend segments [list $lane_x $core_y0 $lane_x $core_y1 $spare_lane_pitch]

  # channels where macro rows face each other
  foreach {row gap} $image_channels {
    set y [expr {[lindex $south_rows $row] + $macro_height + $gap / 2}]
    foreach x [list $image_west_x $image_east_x] {
      lappend segments [list $x $y [expr {$x + $macro_width}] $y $spare_channel_pitch]
    }
  }
  foreach {row gap} $table_channels {
    set y [expr {[lindex $west_rows $row] + $macro_height + $gap / 2}]
    lappend segments [list $table_x $y [expr {$table_x + $macro_width}] $y $spare_channel_pitch]
  }
  return $segments
}

# clusters as {index x y}
proc spare_clusters {} {
  set clusters {}
  set index 0
  foreach segment [spare_segments] {
    lassign $segment x0 y0 x1 y1 pitch
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set count [expr {max(1, round($length / $pitch))}]
    for {set k 0} {$k < $count} {incr k} {
      set fraction [expr {($k + 0.5) / $count}]
      lappend clusters [list $index [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
      incr index
    }
  }
  return $clusters
}
