source [file dirname [info script]]/load.tcl
read_physical_views
define_corners slow
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty -corner slow [sram_view $master lib slow_1p08V]
}
read_def $::env(CHECK_DEF)
read_sdc $::env(SDC)
source $flow_dir/plan.tcl

# targets from the specification and the plan
set target_keep_out 10.0
# the outline was sized at freeze for 50% on the base netlist; after the freeze only an upper bound holds,
# the highest utilization at which a revision has routed clean (quad, 51.8%), with one point to spare
set utilization_limit [expr {[info exists ::env(UTILIZATION_LIMIT)] ? $::env(UTILIZATION_LIMIT) : 53.0}]
set least_image_channel 120.0
set least_west_channel 40.0
set corner_reach 200.0
set net_reach 180.0
set top_signal_layer Metal5
set chain_count 8

set failures 0
proc verdict {ok item text} {
  if {$ok} {
    puts [format "ok    %-12s %s" $item $text]
  } else {
    puts [format "FAIL  %-12s %s" $item $text]
    incr ::failures
  }
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 - 1e-6 && $ay0 >= $by0 - 1e-6 && $ax1 <= $bx1 + 1e-6 && $ay1 <= $by1 + 1e-6}]
}
proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# union area of boxes, by compressed coordinates
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
      foreach box $boxes {
        if {[inside $cell $box]} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# outline: an L whose notch is the northeast corner of the bounding box
set points {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$vertices size]} {incr i} {
  set point [$vertices get $i]
  lappend points [list [um [$point getX]] [um [$point getY]]]
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set xs [lsort -real -unique [lmap point $points {lindex $point 0}]]
set ys [lsort -real -unique [lmap point $points {lindex $point 1}]]
set shape_ok [expr {[llength $points] == 6 && [llength $xs] == 3 && [llength $ys] == 3}]
if {$shape_ok} {
  lassign $xs die_x0 inner_x die_x1
  lassign $ys die_y0 inner_y die_y1
  set expected [list [list $die_x0 $die_y0] [list $die_x1 $die_y0] [list $die_x1 $inner_y] \
    [list $inner_x $inner_y] [list $inner_x $die_y1] [list $die_x0 $die_y1]]
  foreach point $expected {
    if {[lsearch -exact $points $point] < 0} {
      set shape_ok 0
    }
  }
}
if {!$shape_ok} {
  verdict 0 outline "die is not an L with its notch in the northeast: $points"
  puts "floorplan check: FAIL, the outline could not be read"
  exit 1
}
set notch [list $inner_x $inner_y $die_x1 $die_y1]
set notch_share [expr {($die_x1 - $inner_x) * ($die_y1 - $inner_y) / (($die_x1 - $die_x0) * ($die_y1 - $die_y0))}]
verdict [expr {$notch_share >= 0.2 && $notch_share <= 0.3}] outline [format \
  "die %.2f x %.2f um, notch %.2f x %.2f um in the northeast, %.1f%% of the bounding box" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {$die_x1 - $inner_x}] [expr {$die_y1 - $inner_y}] \
  [expr {100 * $notch_share}]]

# the core is the die less its margins, and every row lies in it
set south_arm [list [expr {$die_x0 + $die_margin_x}] [expr {$die_y0 + $die_margin_y}] \
  [expr {$die_x1 - $die_margin_x}] [expr {$inner_y - $die_margin_y}]]
set west_arm [list [expr {$die_x0 + $die_margin_x}] [expr {$inner_y - $die_margin_y}] \
  [expr {$inner_x - $die_margin_x}] [expr {$die_y1 - $die_margin_y}]]
set core [list $south_arm $west_arm]
set stray_rows 0
foreach row [$block getRows] {
  set box [box_um [$row getBBox]]
  if {![inside $box $south_arm] && ![inside $box $west_arm]} {
    incr stray_rows
  }
}
verdict [expr {$stray_rows == 0}] rows "$stray_rows rows outside the L-shaped core"

# macros, their keep-outs and the cells
set macros {}
set cell_area 0.0
set spare_area 0.0
set spares {}
set unplaced 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [box_um [$inst getBBox]]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      lappend spares $inst
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
    lappend cells [list $inst $box]
  }
}
verdict [expr {$unplaced == 0}] placement "$unplaced instances unplaced"
verdict [expr {[llength $macros] == [llength $macro_slots]}] macros "[llength $macros] memories, [llength $macro_slots] planned"

set keep_outs {}
set keep_out_faults {}
foreach macro $macros {
  set ring [grow [box_um [$macro getBBox]] $target_keep_out]
  lappend keep_outs $ring
  if {![inside $ring $south_arm] && ![inside $ring $west_arm]} {
    lappend keep_out_faults "[$macro getName] has its keep-out outside the core"
  }
  foreach other $macros {
    if {$other ne $macro && [overlaps $ring [grow [box_um [$other getBBox]] $target_keep_out]]} {
      lappend keep_out_faults "[$macro getName] and [$other getName] share keep-out"
    }
  }
}
set intruders 0
foreach entry $cells {
  foreach ring $keep_outs {
    if {[overlaps [lindex $entry 1] $ring]} {
      incr intruders
      break
    }
  }
}
verdict [expr {[llength $keep_out_faults] == 0}] keep-out [expr {[llength $keep_out_faults] ? \
  [join [lrange $keep_out_faults 0 3] "; "] : "every memory keeps $target_keep_out um free inside the core"}]
verdict [expr {$intruders == 0}] keep-out "$intruders cells inside a memory's keep-out"

# utilization on the placeable area: the L less each memory with its keep-out
set core_area [union_area $core]
set clipped {}
foreach ring $keep_outs {
  foreach arm $core {
    lassign $ring x0 y0 x1 y1
    lassign $arm ax0 ay0 ax1 ay1
    set part [list [expr {max($x0, $ax0)}] [expr {max($y0, $ay0)}] [expr {min($x1, $ax1)}] [expr {min($y1, $ay1)}]]
    if {[lindex $part 0] < [lindex $part 2] && [lindex $part 1] < [lindex $part 3]} {
      lappend clipped $part
    }
  }
}
set placeable [expr {$core_area - [union_area $clipped]}]
set utilization [expr {100.0 * ($cell_area + $spare_area) / $placeable}]
verdict [expr {$utilization <= $utilization_limit}] utilization [format \
  "%.1f%% (%.0f um2 of cells and %.0f um2 of spares on %.0f um2 placeable, core %.0f um2), at most %.0f%%" \
  $utilization $cell_area $spare_area $placeable $core_area $utilization_limit]
puts [format "      logic %.1f%%, spares %.2f%%" [expr {100.0 * $cell_area / $placeable}] [expr {100.0 * $spare_area / $placeable}]]

# arrangement: pins face a channel across which a mirrored memory faces back
set unit_pattern {(?:^|[./])u_(cal|last|matrix|image)(?:\\?\[|_)?([0-9]*)\\?\]?(?=[./]|$)}
set arrangement_faults {}
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  if {![regexp $unit_pattern $name -> unit index]} {
    lappend arrangement_faults "$name belongs to no unit"
    continue
  }
  set arm [expr {$y1 <= $inner_y ? "south" : ($y0 >= $inner_y ? "west" : "corner")}]
  if {($unit eq "image") != ($arm eq "south")} {
    lappend arrangement_faults "$name lies in the $arm arm"
  }
  if {$orient ni {R0 MX}} {
    lappend arrangement_faults "$name is turned $orient"
    continue
  }
  if {$orient ne "MX"} {
    continue
  }
  # the nearest memory above, or else the edge of the core above: a mirrored memory above turns its back,
  # so the pins then face an open channel up to it, as they do up to the core's edge
  set facing ""
  set top [expr {$x0 < $inner_x - $die_margin_x ? $die_y1 - $die_margin_y : $inner_y - $die_margin_y}]
  set gap [expr {$top - $y1}]
  foreach other $macros {
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {$other ne $macro && $ox0 < $x1 && $x0 < $ox1 && $oy0 >= $y1 && $oy0 - $y1 < $gap} {
      set facing $other
      set gap [expr {$oy0 - $y1}]
    }
  }
  set least [expr {$unit eq "image" ? $least_image_channel : $least_west_channel}]
  if {$gap < $least} {
    lappend arrangement_faults [format "%s faces %s across %.1f um, less than %.0f um" $name \
      [expr {$facing eq "" ? "the core's edge" : [$facing getName]}] $gap $least]
  }
}
set lowest_west ""
foreach macro $macros {
  set y0 [um [[$macro getBBox] yMin]]
  if {$y0 >= $inner_y && ($lowest_west eq "" || $y0 < [um [[$lowest_west getBBox] yMin]])} {
    set lowest_west $macro
  }
}
if {$lowest_west ne "" && ![string match *matrix* [$lowest_west getName]]} {
  lappend arrangement_faults "the lowest memory of the west arm is [$lowest_west getName], not a matrix"
}
verdict [expr {[llength $arrangement_faults] == 0}] orientation [expr {[llength $arrangement_faults] ? \
  [join [lrange $arrangement_faults 0 3] "; "] : "images in the south arm, tables in the west, each memory's pins facing a channel"}]

# pins by interface: edge, layer and reach from the inner corner
set interfaces {
  link*       west  Metal3
  drain_*     east  Metal3
  axil_*      east  Metal3
  pos_*       notch {}
  clk_core    south Metal4
  clk_bus     south Metal4
  rst_core_n  south Metal4
  rst_bus_n   south Metal4
  scan_en     south Metal4
  test_mode   south Metal4
  scan_in*    south Metal4
  scan_out*   south Metal4
}
set pin_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  foreach {pattern side layer} $interfaces {
    if {[string match $pattern $name]} {
      set edge $side
      set wanted $layer
      break
    }
  }
  if {$edge eq ""} {
    lappend pin_faults "$name belongs to no interface"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    lappend pin_faults "$name has [llength $bpins] pins"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  lassign [box_um $shape] x0 y0 x1 y1
  switch $edge {
    west {set on [expr {abs($x0 - $die_x0) < 1e-3}]}
    east {set on [expr {abs($x1 - $die_x1) < 1e-3 && $y1 <= $inner_y}]}
    south {set on [expr {abs($y0 - $die_y0) < 1e-3 && abs(($x0 + $x1) / 2 - $inner_x) <= $corner_reach}]}
    notch {
      set upright [expr {abs($x1 - $inner_x) < 1e-3 && $y0 >= $inner_y && $y0 - $inner_y <= $corner_reach}]
      set flat [expr {abs($y1 - $inner_y) < 1e-3 && $x0 >= $inner_x && $x0 - $inner_x <= $corner_reach}]
      set on [expr {$upright || $flat}]
      set wanted [expr {$upright ? "Metal3" : "Metal4"}]
    }
  }
  if {!$on} {
    lappend pin_faults [format "%s at %.2f %.2f is not on its %s edge" $name $x0 $y0 $edge]
  } elseif {$layer ne $wanted} {
    lappend pin_faults "$name is on $layer, not $wanted"
  }
}
verdict [expr {[llength $pin_faults] == 0}] pins [expr {[llength $pin_faults] ? \
  "[llength $pin_faults] faults: [join [lrange $pin_faults 0 3] {; }]" : \
  "[llength [$block getBTerms]] ports on their interface's edge and layer"}]

# nothing in the notch and nothing above the signal layers
proc shape_layer {box} {
  if {![$box isVia]} {
    return [$box getTechLayer]
  }
  set via [$box getTechVia]
  if {$via eq "NULL" && [catch {$box getBlockVia} via]} {
    set via [$box getVia]
  }
  return [$via getTopLayer]
}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set in_notch {}
set too_high {}
foreach entry $cells {
  if {[overlaps [lindex $entry 1] $notch]} {
    lappend in_notch "cell [[lindex $entry 0] getName]"
  }
}
foreach macro $macros {
  if {[overlaps [box_um [$macro getBBox]] $notch]} {
    lappend in_notch "memory [$macro getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[overlaps [box_um $shape] $notch]} {
        lappend in_notch "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  set special [$net isSpecial]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [shape_layer $sbox]
      if {[overlaps [box_um $sbox] $notch]} {
        lappend in_notch "[$layer getName] strap of [$net getName]"
      }
      if {[$layer getName] eq "TopMetal2" || ([$net getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level)} {
        lappend too_high "[$layer getName] of [$net getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      set layer [shape_layer $box]
      if {[overlaps [box_um $box] $notch]} {
        lappend in_notch "[$layer getName] wire of [$net getName]"
      }
      if {[$net getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
        lappend too_high "[$layer getName] wire of [$net getName]"
      }
    }
  }
}
verdict [expr {[llength $in_notch] == 0}] notch [expr {[llength $in_notch] ? \
  "[llength $in_notch] shapes: [join [lrange $in_notch 0 3] {; }]" : "no cell, pin, wire or strap in the notch"}]
verdict [expr {[llength $too_high] == 0}] layers [expr {[llength $too_high] ? \
  "[llength $too_high] shapes: [join [lrange $too_high 0 3] {; }]" : "signals up to $top_signal_layer, nothing on TopMetal2"}]

# the flow's own settings
set settings_faults {}
set signal_top [lindex [split $signal_layers -] 1]
if {[[$tech findLayer $signal_top] getRoutingLevel] > $top_level} {
  lappend settings_faults "signal layers $signal_layers reach above $top_signal_layer"
}
if {$keep_out < $target_keep_out} {
  lappend settings_faults "keep-out $keep_out um is under $target_keep_out"
}
if {$side_pin_layer ne "Metal3" || $end_pin_layer ne "Metal4"} {
  lappend settings_faults "pin layers $side_pin_layer and $end_pin_layer, not Metal3 and Metal4"
}
verdict [expr {[llength $settings_faults] == 0}] settings [expr {[llength $settings_faults] ? \
  [join $settings_faults "; "] : "signal layers $signal_layers, keep-out $keep_out um, pins on $side_pin_layer and $end_pin_layer"}]

# scan: every register a scan register, eight chains from scan_in to scan_out, one clock each
set plain 0
set scan_registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    incr plain
  } elseif {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    lappend scan_registers $inst
  }
}
verdict [expr {$plain == 0}] scan "$plain registers without scan, [llength $scan_registers] scan registers"

foreach clock [all_clocks] {
  foreach cell [all_registers -clock [get_name $clock] -cells] {
    set clock_of([[sta::sta_to_db_inst $cell] getName]) [get_name $clock]
  }
}

# follow a net through buffers, inverters and delay cells to the scan inputs and scan outputs it reaches
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list register $inst]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}
# the port behind a pin through buffers and inverters, with ~ for an odd count of inverters
proc driving_port {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "~" : ""}][$bterm getName]
    }
    set next "NULL"
    foreach other [$net getITerms] {
      set master [[[$other getInst] getMaster] getName]
      if {[$other isOutputSignal] && [regexp {^sg13g2_(buf|inv)} $master]} {
        set next [[[$other getInst] findITerm A] getNet]
        set inverted [expr {$inverted ^ [string match sg13g2_inv* $master]}]
      }
    }
    set net $next
  }
  return ""
}

set chain_faults {}
set seen 0
for {set c 0} {$c < $chain_count} {incr c} {
  set bterm [$block findBTerm "scan_in\[$c\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$c\] is missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $c branches or stops after $length registers"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$c\]"} {
        lappend chain_faults "chain $c ends at $target"
      }
      break
    }
    if {[info exists member($target)]} {
      lappend chain_faults "chain $c runs through [$target getName] twice"
      break
    }
    set member($target) $c
    incr length
    set last $target
    set clock [expr {[info exists clock_of([$target getName])] ? $clock_of([$target getName]) : "none"}]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    if {[driving_port [$target findITerm SCE]] ne "scan_en"} {
      lappend chain_faults "[$target getName] has no scan_en on SCE"
    }
    set net [[$target findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $c stops at [$target getName]"
      break
    }
  }
  incr seen $length
  if {[llength $clocks] != 1 || $clocks eq "none"} {
    lappend chain_faults "chain $c mixes clocks: $clocks"
  }
  if {$last ne ""} {
    if {[string trimleft [driving_port [$last findITerm D]] ~] ne ""} {
      lappend chain_faults "chain $c ends on [$last getName], fed straight from a port"
    }
  }
  puts [format "      chain %d: %d registers on %s" $c $length [join $clocks ,]]
}
if {$seen != [llength $scan_registers]} {
  lappend chain_faults "[expr {[llength $scan_registers] - $seen}] scan registers in no chain"
}
verdict [expr {[llength $chain_faults] == 0}] chains [expr {[llength $chain_faults] ? \
  "[llength $chain_faults] faults: [join [lrange $chain_faults 0 3] {; }]" : "$chain_count chains hold all $seen scan registers"}]

# spares: count and mix of each cluster, places, ties, open outputs, and their reach
source $flow_dir/spare_plan.tcl
set clusters [spare_clusters]
set per_cluster 0
set low_inputs 0
set high_inputs 0
foreach {master count} $spare_mix {
  incr per_cluster $count
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      switch -- [$mterm getName] {
        RESET_B { incr high_inputs $count }
        default { incr low_inputs $count }
      }
    }
  }
}
set ties_per_cluster [expr {($low_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout + ($high_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set spare_faults {}
set logic_spares 0
set tie_spares 0
foreach inst $spares {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^spare_([0-9]+)_} $name -> index] || [scan $index %d index] != 1 || $index >= [llength $clusters]} {
    lappend spare_faults "$name belongs to no cluster"
    continue
  }
  lassign [lindex $clusters $index] - point_x point_y
  dict lappend members $index $master
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set distance [expr {hypot(max(0, max($x0 - $point_x, $point_x - $x1)), max(0, max($y0 - $point_y, $point_y - $y1)))}]
  if {$distance > 40.0} {
    lappend spare_faults [format "%s lies %.1f um from its cluster's place" $name $distance]
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend spare_faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[string match sg13g2_tie* $master]} {
    incr tie_spares
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          incr loads [$load isInputSignal]
        }
      }
    }
    if {$loads == 0 || $loads > $spare_tie_fanout} {
      lappend spare_faults "$name drives $loads inputs"
    }
    continue
  }
  incr logic_spares
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        lappend spare_faults "$name/$pin drives [$net getName]"
      }
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set tie ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set tie [$other getInst]
        }
      }
    }
    set wanted [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    if {$tie eq "" || [[$tie getMaster] getName] ne $wanted || ![string match [format "spare_%02d_*" $index] [$tie getName]]} {
      lappend spare_faults "$name/$pin is not tied by a $wanted of its cluster"
    }
  }
}
set mix_faults 0
foreach entry $clusters {
  set index [lindex $entry 0]
  set found [expr {[dict exists $members $index] ? [lsort [dict get $members $index]] : {}}]
  set expected {}
  foreach {master count} $spare_mix {
    lappend expected {*}[lrepeat $count $master]
  }
  lappend expected {*}[lrepeat [expr {($low_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}] sg13g2_tielo]
  lappend expected {*}[lrepeat [expr {($high_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}] sg13g2_tiehi]
  if {$found ne [lsort $expected]} {
    incr mix_faults
  }
}
if {$mix_faults} {
  lappend spare_faults "$mix_faults clusters differ from the planned mix"
}
verdict [expr {[llength $spare_faults] == 0}] spares [expr {[llength $spare_faults] ? \
  "[llength $spare_faults] faults: [join [lrange $spare_faults 0 3] {; }]" : \
  "$logic_spares spare cells and $tie_spares tie cells in [llength $clusters] clusters, tied within their cluster, outputs open"}]
set expected_spares [expr {[llength $clusters] * $per_cluster}]
verdict [expr {$logic_spares == $expected_spares && $tie_spares == [llength $clusters] * $ties_per_cluster}] spare-count \
  "$logic_spares spare cells and $tie_spares tie cells, planned [llength $clusters] clusters of $per_cluster cells and $ties_per_cluster ties"

# reach: the farthest register of each unit from its nearest cluster
set reach_faults {}
foreach inst $scan_registers {
  set unit [regsub {\\?\[[0-9]+\\?\]} [lindex [split [string map {\\ ""} [$inst getName]] ./] 0] {[k]}]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set nearest 1e9
  foreach entry $clusters {
    set nearest [expr {min($nearest, hypot(($x0 + $x1) / 2 - [lindex $entry 1], ($y0 + $y1) / 2 - [lindex $entry 2]))}]
  }
  if {![info exists farthest($unit)] || $nearest > $farthest($unit)} {
    set farthest($unit) $nearest
  }
}
foreach unit [lsort [array names farthest]] {
  puts [format "      spare reach %-16s %6.1f um" $unit $farthest($unit)]
  if {$farthest($unit) > $spare_reach} {
    lappend reach_faults [format "%s %.1f um" $unit $farthest($unit)]
  }
}
verdict [expr {[array size farthest] > 0 && [llength $reach_faults] == 0}] spare-reach [expr {[llength $reach_faults] ? \
  "registers beyond $spare_reach um of a cluster: [join $reach_faults {, }]" : \
  "every register within $spare_reach um of a cluster"}]

# control nets: each load's nearest cluster must have a pin of the net's tree within reach
proc unit_of {inst} {
  set parts [split [string map {\\ ""} [$inst getName]] .]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : ""}]
}
proc center_of {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# a net with the buffers and inverters that repeat it: every pin on it, and the loads beyond it
proc net_tree {net} {
  set nets [list $net]
  set pins {}
  set loads {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      lappend pins $inst
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} {
        continue
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && $next ni $nets} {
            lappend nets $next
          }
        }
      } else {
        lappend loads $inst
      }
    }
  }
  return [list $pins $loads]
}

# a synchronized reset is the output of the test-mode multiplexer behind its last stage
proc reset_root {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm Q] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} {
    return ""
  }
  set loads [lindex [net_tree [[$inst findITerm Q] getNet]] 1]
  if {[llength $loads] != 1 || ![string match sg13g2_mux2* [[[lindex $loads 0] getMaster] getName]]} {
    return ""
  }
  set output [[lindex $loads 0] findITerm X]
  return [expr {$output eq "NULL" ? "" : [$output getNet]}]
}
proc pin_net {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    return ""
  }
  set net [[$inst findITerm $pin] getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# name, net, units that must load it. The decode is taken at the pins of the registers and gate that it
# feeds, because synthesis renames the address match nets inside it
set control_nets [list \
  rst_core_sync_n [reset_root {u_reset_core.stage2$_DFF_P_}] {} \
  rst_bus_sync_n [reset_root {u_reset_bus.stage2$_DFF_P_}] {u_axil u_regs} \
  rst_port_n [reset_root u_port_reset] {u_axil u_regs} \
  access_req [pin_net {u_axil.access_req$_DFFE_PP0P_} Q] {u_regs}]
foreach register {cmd_start cmd_flush cmd_clear_image cmd_clear_last counters_clear} {
  lappend control_nets "decode $register" [pin_net "u_regs.$register\$_DFF_PP0_" D] {u_regs}
}
foreach register {{state\[0\]} {state\[1\]} host_req} {
  lappend control_nets "decode [string map {\\ ""} $register]" [pin_net "u_regs.$register\$_DFFE_PP0P_" D] {u_regs}
}
lappend control_nets "decode access_gate" [pin_net u_regs.u_access_gate.u_cell GATE] {u_regs}

set net_faults {}
foreach {name net required} $control_nets {
  if {$net eq ""} {
    lappend net_faults "$name not found"
    continue
  }
  lassign [net_tree $net] pins loads
  set points [lmap inst $pins {center_of $inst}]
  set near_pin {}
  foreach entry $clusters {
    lassign $entry - cluster_x cluster_y
    set nearest 1e9
    foreach point $points {
      set nearest [expr {min($nearest, hypot([lindex $point 0] - $cluster_x, [lindex $point 1] - $cluster_y))}]
    }
    lappend near_pin $nearest
  }
  array unset reach
  array unset load_count
  foreach inst $loads {
    set unit [unit_of $inst]
    if {$unit eq ""} {
      continue
    }
    lassign [center_of $inst] x y
    set cluster 0
    set distance 1e9
    foreach entry $clusters {
      set d [expr {hypot($x - [lindex $entry 1], $y - [lindex $entry 2])}]
      if {$d < $distance} {
        set distance $d
        set cluster [lindex $entry 0]
      }
    }
    incr load_count($unit)
    if {![info exists reach($unit)] || [lindex $near_pin $cluster] > [lindex $reach($unit) 0]} {
      set reach($unit) [list [lindex $near_pin $cluster] $cluster]
    }
  }
  foreach unit $required {
    if {![info exists reach($unit)]} {
      lappend net_faults "$name has no load in $unit"
    }
  }
  if {[array size reach] == 0} {
    lappend net_faults "$name loads no unit"
  }
  foreach unit [lsort -dictionary [array names reach]] {
    lassign $reach($unit) distance cluster
    puts [format "      net reach %-22s %-16s %6.1f um at cluster %02d, %d loads" $name $unit $distance $cluster $load_count($unit)]
    if {$distance > $net_reach} {
      lappend net_faults [format "%s in %s %.1f um" $name $unit $distance]
    }
  }
}
verdict [expr {[llength $net_faults] == 0}] spare-nets [expr {[llength $net_faults] ? \
  "[llength $net_faults] faults: [join [lrange $net_faults 0 3] {; }]" : \
  "[expr {[llength $control_nets] / 3}] control nets within $net_reach um of the nearest cluster of each load"}]

if {$failures > 0} {
  puts "floorplan check: FAIL, $failures items"
  exit 1
}
puts "floorplan check: PASS"
