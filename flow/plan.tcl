# arrangement of the outline, in microns. The layout plan is the 16-element block of both revisions
# (base), or the derivative of 12 elements (e12), which has an outline of its own (doc/plan.rst,
# "Derivative of 12 elements")
set layout_plan [expr {[info exists ::env(LAYOUT_PLAN)] ? $::env(LAYOUT_PLAN) : "base"}]
if {$layout_plan ni {base e12}} {
  error "unknown layout plan $layout_plan"
}
set keep_out 10.0
set die_margin_x 10.08
set die_margin_y 11.34
set west_strip 120.0
set column_gap 200.0
set corridor 200.0
set east_strip 150.0
set image_channel 130.0
set matrix_channel 60.0
set calib_channel 70.0
set least_channel 40.0
if {$layout_plan eq "e12"} {
  # the table column moves 30 um east, so that the link FIFOs and merge keep the base's density in
  # their fence on a shorter west arm
  set corridor 170.0
}

# rows of macros, bottom up, each with the gap above it, and the channels that pins face, as
# {row gap}: the image rows of the south arm in two columns, the table rows of the west arm
if {$layout_plan eq "base"} {
  set image_gaps [list $image_channel [expr {2 * $keep_out}] $image_channel $keep_out]
  set table_gaps [list $matrix_channel [expr {2 * $keep_out}] $matrix_channel [expr {2 * $keep_out}] $calib_channel $keep_out]
  set image_channels [list 0 $image_channel 2 $image_channel]
  set table_channels [list 0 $matrix_channel 2 $matrix_channel 4 $calib_channel]
} else {
  # three image rows: the lone top row faces up into a channel of its own; three matrix rows, the
  # calibration macro facing the third across the calibration channel, and u_last alone on top,
  # facing the core's north edge across the least channel
  set image_gaps [list $image_channel [expr {2 * $keep_out}] $image_channel]
  set table_gaps [list $matrix_channel [expr {2 * $keep_out}] $calib_channel [expr {2 * $keep_out}] $least_channel]
  set image_channels [list 0 $image_channel 2 $image_channel]
  set table_channels [list 0 $matrix_channel 2 $calib_channel 4 $least_channel]
}

# layers
set signal_layers Metal2-Metal5
set side_pin_layer Metal3
set end_pin_layer Metal4

# global routing leaves room for the detailed router: most on Metal2, where the cells' pins crowd
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

set row_height 3.78
set site_width 0.48

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set wide_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set narrow_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set macro_width [expr {[$wide_master getWidth] / double($dbu)}]
set macro_height [expr {[$wide_master getHeight] / double($dbu)}]
set pair_gap [expr {2 * $keep_out}]

# south arm: two columns of image macros and the gap between them
set core_x0 $die_margin_x
set core_y0 $die_margin_y
set image_west_x [snap_up [expr {$core_x0 + $west_strip}] $site_width]
set image_east_x [snap_up [expr {$image_west_x + $macro_width + $column_gap}] $site_width]
set core_x1 [snap_up [expr {$image_east_x + $macro_width + $east_strip}] $site_width]

# the notch starts above the east edge of the gap and the west arm's column ends a corridor
# short of it, so buses from the west arm drop straight into the gap
set notch_x $image_east_x
set table_x [snap_up [expr {$notch_x - $corridor - $macro_width}] $site_width]
set narrow_width [expr {[$narrow_master getWidth] / double($dbu)}]

# rows face in pairs across a channel, the lower one mirrored so that its pins face up
set south_rows {}
set y [snap_up [expr {$core_y0 + $keep_out}] $row_height]
foreach gap $image_gaps {
  lappend south_rows $y
  set y [snap_up [expr {$y + $macro_height + $gap}] $row_height]
}
set south_top $y

# west arm: matrix pairs at the bottom, then the calibration and last-time macros
set west_rows {}
set y [snap_up [expr {$south_top + $keep_out}] $row_height]
foreach gap $table_gaps {
  lappend west_rows $y
  set y [snap_up [expr {$y + $macro_height + $gap}] $row_height]
}
set core_y1 $y

set core_outline [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $south_top \
  $notch_x $south_top $notch_x $core_y1 $core_x0 $core_y1]
set die_x1 [expr {$core_x1 + $die_margin_x}]
set die_y1 [expr {$core_y1 + $die_margin_y}]
set die_south_top [expr {$south_top + $die_margin_y}]
set die_notch_x [expr {$notch_x + $die_margin_x}]
set die_outline [list 0 0 $die_x1 0 $die_x1 $die_south_top $die_notch_x $die_south_top \
  $die_notch_x $die_y1 0 $die_y1]

# strips along the west and east edges, fenced for the units the plan puts there; the west
# fence also takes the room beside the narrow last-time macro
set last_y [lindex $west_rows end]
set west_fence [list \
  [list $core_x0 $core_y0 [expr {$image_west_x - $keep_out}] $south_top] \
  [list $core_x0 $south_top [expr {$table_x - $keep_out}] $core_y1] \
  [list [expr {$table_x - $keep_out}] [expr {$last_y - $keep_out}] \
    [expr {$table_x + $macro_width - $narrow_width - $keep_out}] $core_y1]]
set east_fence [list [list [expr {$image_east_x + $macro_width + $keep_out}] $core_y0 $core_x1 $south_top]]
set fenced_units [list west $west_fence {g_link* u_merge*} east $east_fence {u_drain* u_axil*}]

# the calibration unit beside its table macro, in the corridor from the top matrix row up. Left free
# in revision quad, whose larger unit and controller shared the corridor, the placer split it between
# the corridor's two ends, and the merge's slot registers followed its south half, 1.9 mm from the
# link FIFOs that feed them
if {$layout_plan eq "base"} {
  set calib_fence [list [list [expr {$table_x + $macro_width + $keep_out}] [lindex $west_rows 3] $notch_x $core_y1]]
  lappend fenced_units calib $calib_fence {u_calib*}
}

# macro slots: unit, index, x, y, orientation. Image macros go by pairs of lanes, one column a pair;
# the lower row of a facing pair is mirrored so that its pins face up
set macro_slots {}
if {$layout_plan eq "base"} {
  for {set k 0} {$k < 8} {incr k} {
    set row [expr {2 * ($k / 4) + $k % 2}]
    set x [expr {($k / 2) % 2 ? $image_east_x : $image_west_x}]
    lappend macro_slots [list image $k $x [lindex $south_rows $row] [expr {$k % 2 ? "R0" : "MX"}]]
  }
  for {set m 0} {$m < 4} {incr m} {
    lappend macro_slots [list matrix $m $table_x [lindex $west_rows $m] [expr {$m % 2 ? "R0" : "MX"}]]
  }
  lappend macro_slots [list cal {} $table_x [lindex $west_rows 4] MX]
  lappend macro_slots [list last {} [expr {$table_x + $macro_width - $narrow_width}] $last_y R0]
} else {
  # lanes 0 to 3 as in the base; lanes 4 and 5 side by side in the top row, facing up
  for {set k 0} {$k < 6} {incr k} {
    set row [expr {$k < 4 ? $k % 2 : 2}]
    set x [expr {($k < 4 ? ($k / 2) % 2 : $k % 2) ? $image_east_x : $image_west_x}]
    lappend macro_slots [list image $k $x [lindex $south_rows $row] [expr {$row == 1 ? "R0" : "MX"}]]
  }
  for {set m 0} {$m < 3} {incr m} {
    lappend macro_slots [list matrix $m $table_x [lindex $west_rows $m] [expr {$m % 2 ? "R0" : "MX"}]]
  }
  lappend macro_slots [list cal {} $table_x [lindex $west_rows 3] R0]
  lappend macro_slots [list last {} [expr {$table_x + $macro_width - $narrow_width}] $last_y MX]
}

# trunks of the table and last-time clock trees: buffer heights up the column gap, every 420 um to the
# middle of the table macros and to u_last's row (flow/cts.tcl)
if {$layout_plan eq "base"} {
  set memory_trunks {image {} table {420 840 1260 1680} last {420 840 1260 1680 2100}}
} else {
  set memory_trunks {image {} table {420 840 1260} last {420 840 1260 1680}}
}
