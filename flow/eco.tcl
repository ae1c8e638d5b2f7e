source [file dirname [info script]]/load.tcl
source $flow_dir/routing.tcl

# both modes at both corners, so that a repair for one mode keeps the other's slack, on the
# parasitics that the routed stage's report extracted and scaled to the corners of sign-off
read_timing_views
read_db $layout_dir/12_detail_route.odb
set ::clock_tree_built 1
set_mode func
set_mode shift
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/12_detail_route_$corner.spef
  read_spef -name shift_$corner $layout_dir/12_detail_route_$corner.spef
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner] -spef shift_$corner
}
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
read_layout_settings
source $flow_dir/plan.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# each cell's master and place, and each net's pin count
proc layout_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state cell [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    dict set state net [$net getName] [list [llength [$net getITerms]] [llength [$net getBTerms]]]
  }
  return $state
}
set before [layout_state]
global_route -start_incremental

# setup slack in hand, because the nets that are laid again below lose some of it
set setup_margin $::env(SETUP_MARGIN)

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# nets whose pins were added, removed, resized or moved lose their wires, and the incremental
# global route and the router lay them again
set after [layout_state]
set block [ord::get_db_block]
set changed [dict create]
dict for {name cell} [dict get $after cell] {
  if {![dict exists $before cell $name] || [dict get $before cell $name] ne $cell} {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}
dict for {name pins} [dict get $after net] {
  if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} {
    set net [$block findNet $name]
    if {![$net isSpecial]} {
      dict set changed $name $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size [dict get $before cell]] cells before, [dict size [dict get $after cell]] after,\
  [dict size $changed] nets routed again"

global_route -end_incremental
route_in_detail 12_1_eco
check_placement
global_connect

save_stage 12_1_eco
