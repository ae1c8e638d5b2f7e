source [file dirname [info script]]/load.tcl
source $flow_dir/routing.tcl

# the first round repairs the routed stage; a second round, in eco_again.tcl, the first round's result
if {![info exists eco_from]} {
  set eco_from 12_detail_route
  set eco_to 12_1_eco
}

# both modes at both corners, so that a repair for one mode keeps the other's slack, on the
# parasitics that the routed stage's report extracted and scaled to the corners of sign-off
read_timing_views
read_db $layout_dir/$eco_from.odb
set ::clock_tree_built 1
set_mode func
set_mode shift
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/${eco_from}_$corner.spef
  read_spef -name shift_$corner $layout_dir/${eco_from}_$corner.spef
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

# each tree to the insertion targets on the extracted wires, so that every revision has the same:
# the registers of both clocks at the targets, the memories the lead ahead of them. The delay that
# the tree's stage put in is taken out first, so that the new chain has room to reach them
source $flow_dir/clock_delay.tcl
set memories [memory_clock_pins]
set core_roots [strip_delays clk_core]
set memory_root clk_core_sram_root/A
set core_root [lsearch -all -inline -not -exact $core_roots $memory_root]
if {[llength $core_roots] != 2 || [llength $core_root] != 1} {
  error "clock insertion: clk_core drives $core_roots, not the register and memory trees"
}
set register_targets [list slow $::env(INSERTION_SLOW) fast $::env(INSERTION_FAST)]
set memory_targets [list slow [expr {$::env(INSERTION_SLOW) - $::env(MEMORY_LEAD)}]]

# a tree that scales unlike the average between the corners misses one target early and the other
# late. Trees of both revisions scale alike, so their agreement, which clock-agreement checks on the
# final layouts, is closer than either miss; a miss over 100 ps fails here. The memories need only
# keep their lead within 50 ps, which covers their hold
set trees [list \
  clk_core $core_root {mean_clock_arrival clk_core} $register_targets 0.10 \
  memories $memory_root {mean_pin_arrival $memories} $memory_targets 0.05 \
  clk_bus [strip_delays clk_bus] {mean_clock_arrival clk_bus} $register_targets 0.10]
set misses {}
foreach {name root measure targets tolerance} $trees {
  dict for {corner time} [delay_tree $root $measure $targets] {
    set target [dict get $targets $corner]
    puts [format "clock insertion %s %s: %.3f ns, target %.3f ns" $name $corner $time $target]
    if {abs($time - $target) > $tolerance} {
      lappend misses [format "%s reaches %.3f ns at the %s corner, not the target %.3f ns" $name $time $corner $target]
    }
  }
}
if {[llength $misses]} {
  error "clock insertion: [join $misses {; }]"
}

# setup slack in hand, because the nets that are laid again below lose some of it
set setup_margin $::env(SETUP_MARGIN)

# the nets laid again below change the slews that these repairs saw, and with no margin a matrix
# macro's A_WEN ended at 0.601 ns against its 0.595 ns limit (0.599 with 5% in hand), so the
# repairs keep 10% in hand; the second pass takes the nets that the timing repairs rebuilt
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::hold_repair_options
repair_design -slew_margin 10 -cap_margin 10

# a macro input whose driver is itself driven slowly keeps a slow edge, since repair_design can only
# grow that driver and had no room to (a matrix macro's A_WEN stayed at 0.60 ns against 0.595 ns);
# a buffer at the pin sharpens it. About 3 of the 3,848 macro inputs pass 0.40 ns
set macro_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]
        || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    utl::redirectStringBegin
    report_slews [get_pins $pin]
    set text [utl::redirectStringEnd]
    set slews [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {![llength $slews]} {
      error "eco: no slew at $pin: $text"
    }
    if {[tcl::mathfunc::max {*}$slews] > 0.45} {
      incr macro_buffers
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] \
        -buffer_name macro_input_$macro_buffers -net_name macro_input_$macro_buffers
    }
  }
}
puts "eco: $macro_buffers macro inputs buffered at the pin"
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
route_in_detail $eco_to
check_placement
global_connect

save_stage $eco_to
