source [file dirname [info script]]/load.tcl
load_stage 6_grid 0
source $flow_dir/plan.tcl
source $flow_dir/spare_plan.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# rows by orientation and extent, to place each cluster's cells on free sites
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]

proc row_at {x y} {
  foreach row $::rows {
    lassign $row x0 y0 x1 orient
    if {$y0 == $y && $x >= $x0 && $x < $x1} {
      return $row
    }
  }
  return ""
}

# tie nets: each tie cell drives at most the kit's fanout limit of 8. A net is not named as its tie
# cell, because parasitics readers take a node of such a net for a pin of the cell
proc tie_net {cluster kind} {
  upvar #0 tie_state($cluster,$kind) state
  if {![info exists state] || [lindex $state 1] >= $::spare_tie_fanout} {
    set index [expr {[info exists state] ? [lindex $state 2] + 1 : 0}]
    set master [expr {$kind eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set inst [odb::dbInst_create $::block [$::db findMaster $master] [format "spare_%02d_tie_%s_%d" $cluster $kind $index]]
    set net [odb::dbNet_create $::block [format "spare_%02d_%s_%d" $cluster $kind $index]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend ::cluster_cells($cluster) $inst
    set state [list $net 0 $index]
  }
  lset state 1 [expr {[lindex $state 1] + 1}]
  return [lindex $state 0]
}

# cells of each cluster: every input tied low but the flop's reset, which is tied inactive, and every
# output open. The flop's clock is tied too, so the spares add no load to the clock trees
set total 0
foreach cluster_entry [spare_clusters] {
  lassign $cluster_entry cluster x y
  set cluster_cells($cluster) {}
  foreach {master count} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      set kind [string map {sg13g2_ ""} $master]
      set inst [odb::dbInst_create $block [$db findMaster $master] [format "spare_%02d_%s_%d" $cluster $kind $k]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch -- [[$iterm getMTerm] getName] {
          RESET_B { $iterm connect [tie_net $cluster high] }
          default { $iterm connect [tie_net $cluster low] }
        }
      }
      lappend cluster_cells($cluster) $inst
      incr total
    }
  }

  # two rows from the row below the cluster's point, left to right from the point less half the width
  set width 0
  foreach inst $cluster_cells($cluster) {
    incr width [[$inst getMaster] getWidth]
  }
  set row_y [expr {int(round($y * $dbu - $core_y0 * $dbu) / $row_dbu) * $row_dbu + round($core_y0 * $dbu)}]
  set start_x [expr {int(round(($x * $dbu - $width / 4) - $core_x0 * $dbu) / $site_dbu) * $site_dbu + round($core_x0 * $dbu)}]
  set limit [expr {$start_x + $width / 2 + 8 * $site_dbu}]
  set place_x $start_x
  set place_y $row_y
  foreach inst $cluster_cells($cluster) {
    set cell_width [[$inst getMaster] getWidth]
    if {$place_x + $cell_width > $limit} {
      set place_x $start_x
      incr place_y $row_dbu
    }
    set row [row_at $place_x $place_y]
    if {$row eq "" || $place_x + $cell_width > [lindex $row 2]} {
      error "spare cluster $cluster: no row for [$inst getName] at [expr {$place_x / double($dbu)}] [expr {$place_y / double($dbu)}]"
    }
    $inst setOrient [lindex $row 3]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus FIRM
    incr place_x $cell_width
  }

  # spares and ties stay as they are through every repair
  foreach inst $cluster_cells($cluster) {
    $inst setDoNotTouch 1
  }
  puts [format "spare cluster %02d: %d cells at %.1f %.1f" $cluster [llength $cluster_cells($cluster)] \
    [expr {$start_x / double($dbu)}] [expr {$row_y / double($dbu)}]]
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_connect
puts "spares: $total cells in [llength [spare_clusters]] clusters"

save_stage 6_1_spares
