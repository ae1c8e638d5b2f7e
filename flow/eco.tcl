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
set core_roots [strip_delays clk_core]
set memory_roots [lmap kind $memory_kinds {string cat clk_core_ ${kind}_sram_root/A}]
set core_root [lmap root $core_roots {expr {$root in $memory_roots ? [continue] : $root}}]
if {[llength $core_roots] != [llength $memory_roots] + 1 || [llength $core_root] != 1} {
  error "clock insertion: clk_core drives $core_roots, not the register tree and the memory trees"
}
set register_targets [list slow $::env(INSERTION_SLOW) fast $::env(INSERTION_FAST)]

# a tree that scales unlike the average between the corners misses one target early and the other
# late. Trees of both revisions scale alike, so their agreement, which clock-agreement checks on the
# final layouts, is closer than either miss; a miss over 100 ps fails here. The latest memory of each
# group is then padded to its lead over the registers' mean as padded, at the corner that the memory
# clock plan names for the group; the other corner's lead follows (doc/plan.rst, "Clock tree")
set misses {}
proc pad_tree {name root measure targets tolerance} {
  set before [lmap cell [get_cells -quiet clock_delay*] {get_full_name $cell}]
  set reached [delay_tree $root $measure $targets]
  # a chain that leaves every corner over by more than 10 ps comes out again, since cells can only add,
  # and is chosen again for targets lowered by the overshoot: the last cell's slew also moves the tree
  # below the root, which the tries do not see. A chain that leaves every corner short by more than
  # 10 ps gets a second try on top of it, since a cell's delay depends on what drives it and what it drives
  set misses [lmap {corner time} $reached {expr {$time - [dict get $targets $corner]}}]
  if {[tcl::mathfunc::min {*}$misses] > 0.010} {
    set chain [lmap cell [get_cells -quiet clock_delay*] {
      set cell_name [get_full_name $cell]
      if {$cell_name in $before} continue
      set cell_name
    }]
    puts "clock insertion $name: [llength $chain] delay cells over every target, taken out and chosen again"
    remove_delays $chain
    set lowered [dict map {corner target} $targets {expr {2 * $target - [dict get $reached $corner]}}]
    set reached [delay_tree $root $measure $lowered]
    set misses [lmap {corner time} $reached {expr {$time - [dict get $targets $corner]}}]
  }
  if {[tcl::mathfunc::max {*}$misses] < -0.010} {
    set reached [delay_tree $root $measure $targets]
  }
  dict for {corner time} $reached {
    set target [dict get $targets $corner]
    puts [format "clock insertion %s %s: %.3f ns, target %.3f ns" $name $corner $time $target]
    if {abs($time - $target) > $tolerance} {
      lappend ::misses [format "%s reaches %.3f ns at the %s corner, not the target %.3f ns" $name $time $corner $target]
    }
  }
}
# the register tree's branches two levels below its root are brought level first. Its trunk nets route
# longer than their estimates where they pass the macro rows, by up to 60% of their capacitance, so a
# whole branch can come 0.25 ns later than the others; each branch that is more than 30 ps earlier
# than the latest at both corners gets delay cells ahead of it, towards the latest, and the root's
# padding then takes the mean back to its target
set branches [tree_branches $core_root]
set latest [dict create slow -1 fast -1]
set index 0
foreach {buffer pins} $branches {
  set ::group_pins(branch_$index) $pins
  foreach corner {slow fast} {
    set arrival [group_arrival branch_$index $corner]
    dict set branch_arrival $index $corner $arrival
    dict set latest $corner [expr {max([dict get $latest $corner], $arrival)}]
  }
  incr index
}
# the root's padding then takes the mean to its target, so the branches are brought level only where
# the latest lies at least 0.10 ns below the target at the slow corner, which leaves the root room for a
# chain. The derivative's latest branch lay 0.15 ns above the mean of all registers, and its link
# registers 0.27 ns late, with 0.53 ns of room
set headroom 0.10
set level [expr {[dict get $latest slow] <= [dict get $register_targets slow] - $headroom}]
set index 0
set balanced 0
foreach {buffer pins} $branches {
  set behind [lmap corner {slow fast} {expr {[dict get $latest $corner] - [dict get $branch_arrival $index $corner]}}]
  puts [format "clock branch %s: %d registers, %.3f and %.3f ns behind the latest (slow, fast)" $buffer [llength $pins] {*}$behind]
  if {$level && [tcl::mathfunc::min {*}$behind] > 0.030} {
    delay_tree $buffer/A [list group_arrival branch_$index] $latest
    incr balanced
  }
  incr index
}
puts "clock branches: [expr {[llength $branches] / 2}], $balanced brought level[expr {$level ? "" : ", none, since the latest lies within $headroom ns of the target"}]"

pad_tree clk_core $core_root {mean_clock_arrival clk_core} $register_targets 0.10
foreach kind $memory_kinds {
  lassign [memory_lead $kind] corner lead
  pad_tree ${kind}_memories clk_core_${kind}_sram_root/A [list memory_latest $kind] \
    [list $corner [expr {[mean_clock_arrival clk_core $corner] - $lead}]] 0.02
}
pad_tree clk_bus [strip_delays clk_bus] {mean_clock_arrival clk_bus} $register_targets 0.10
if {[llength $misses]} {
  error "clock insertion: [join $misses {; }]"
}

# the registers of the data ports are held near the mean arrival from which the port budgets count
# (doc/plan.rst, "Clock tree"). The routed tree moves branches by up to 0.2 ns against the estimates
# that it was built on, since long trunk wires route longer than their estimates, so a group of port
# registers behind one clock gate, or behind one leaf buffer where no gate stands between, whose mean
# arrival is earlier than the mean by more than the pad limit at either corner gets delay cells ahead
# of that gate or leaf, to the mean at both corners. One that is later than the mean by more than the
# limit is first taken one level up the tree where that is safe. clock_plan.py judges every register
# against the plan's window on the final layout
set means [dict create]
foreach clock {clk_core clk_bus} {
  foreach corner {slow fast} {
    dict set means $clock $corner [mean_clock_arrival $clock $corner]
  }
}
# the chain of delay cells that drives a clock pin and nothing else, nearest the pin first
proc group_padding {pin} {
  set block [ord::get_db_block]
  set chain {}
  while 1 {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]] || ![string match clock_delay* [$driver getName]]} {
      return $chain
    }
    lappend chain [$driver getName]
    set pin [$driver getName]/A
  }
}

set groups [dict create]
dict for {cell entry} [port_registers] {
  lassign $entry clock pin way
  dict lappend groups [list $clock [clock_group_root $pin]] $pin
}
set pad_limits [dict create slow $::env(PORT_PAD_SLOW) fast $::env(PORT_PAD_FAST)]
set padded 0
dict for {key pins} $groups {
  lassign $key clock root
  set ::group_pins($padded) $pins
  set offsets {}
  set early 0
  set late 0
  foreach corner {slow fast} {
    set offset [expr {[group_arrival $padded $corner] - [dict get $means $clock $corner]}]
    lappend offsets [format %+.3f $offset]
    if {$offset < -[dict get $pad_limits $corner]} {
      set early 1
    }
    if {$offset > [dict get $pad_limits $corner]} {
      set late 1
    }
  }
  puts [format "port registers %s behind %s: %d, from the mean %s ns (slow, fast)" $clock $root [llength $pins] \
    [join $offsets {, }]]
  # the second round also pads a group whose earliest register lies more than 0.08 ns before the mean at
  # the slow corner, 20 ps inside the plan's window for inputs, since a gated group spreads by up to 0.1 ns
  # about its own mean (link FIFO data registers of quad at -0.102 ns). Its target, at the slow corner
  # alone, puts that register 0.03 ns before the mean, because ahead of a gate the smallest cell adds about
  # 0.08 ns, and a chain aimed at a smaller shift is no chain
  set targets [dict get $means $clock]
  if {$eco_to eq "12_2_eco" && !$late && !$early} {
    set earliest [expr {[tcl::mathfunc::min {*}[lmap pin $pins {pin_arrival $pin slow}]] - [dict get $means $clock slow]}]
    if {$earliest < -0.08} {
      puts [format "port registers behind %s: earliest %+.3f ns from the mean (slow)" $root $earliest]
      set targets [list slow [expr {[group_arrival $padded slow] - 0.03 - $earliest}]]
      set early 1
    }
  }
  # a late group that the first round padded has that chain taken out, because its routed wires can
  # leave the group far later than the estimate it was chosen on (0.14 ns in quad), and is padded again.
  # A late group is taken one buffer up the tree where that is safe (lift_clock_pin), and then padded
  if {$late} {
    set chain [group_padding $root]
    if {[llength $chain]} {
      remove_delays $chain
      puts "port registers behind $root: [llength $chain] delay cells of the first round taken out"
      set early 1
      if {[group_arrival $padded slow] - [dict get $means $clock slow] > [dict get $pad_limits slow]} {
        set moved [lift_clock_pin $root]
        puts "port registers behind $root: $moved"
      }
    } else {
      set moved [lift_clock_pin $root]
      puts "port registers behind $root: $moved"
      set early [string match lifted* $moved]
      # where the group's root cannot be lifted, each of its registers more than 0.10 ns late at the slow
      # corner, outside the plan's window for a register that drives an output, is taken past its own
      # leaf buffer where that is safe, and a leaf buffer that still drives such a register, and then
      # the buffer above it, become the strongest clock buffer (the derivative's link 3 group behind a
      # leaf 602 um from the net above, and its registers 670 um from the buffer above, stayed 0.12 ns late)
      if {!$early} {
        foreach pin $pins {
          if {[pin_arrival $pin slow] - [dict get $means $clock slow] > 0.10} {
            puts "port registers behind $root: [get_full_name [get_pins $pin]] [lift_clock_pin $pin]"
          }
        }
        set buffer [get_cells -of_objects [get_pins $root]]
        foreach step {leaf upper} {
          set late_pins [lmap pin $pins {
            expr {[pin_arrival $pin slow] - [dict get $means $clock slow] > 0.10 ? $pin : [continue]}
          }]
          if {![llength $late_pins] || ![string match sg13g2_buf_* [get_property $buffer ref_name]]} {
            break
          }
          if {[get_property $buffer ref_name] ne "sg13g2_buf_16"} {
            puts "port registers behind $root: [llength $late_pins] late, [get_full_name $buffer]\
              [get_property $buffer ref_name] made sg13g2_buf_16"
            replace_cell $buffer sg13g2_buf_16
          }
          set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
            [get_pins [get_full_name $buffer]/A]] -filter "direction == output"]]
        }
      }
    }
  }
  if {$early} {
    set reached [delay_tree $root [list group_arrival $padded] $targets]
    puts [format "port registers behind %s padded to %s ns (slow, fast), mean %s" $root \
      [join [lmap {corner time} $reached {format %.3f $time}] {, }] \
      [join [lmap {corner time} [dict get $means $clock] {format %.3f $time}] {, }]]
    incr padded
  }
  set ::group_pins($padded) {}
}
puts "port registers: [dict size $groups] groups, $padded padded"

# hold of each macro's data inputs at the fast corner before this round's repairs, the figure that the
# memory clock plan bounds (doc/plan.rst, "Clock tree"); clock_plan.py reads it from the first round
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set slacks {}
  foreach pin [get_pins $inst/A_DIN*] {
    set path [lindex [find_timing_paths -path_delay min -scene fast -to $pin -group_path_count 1] 0]
    if {$path eq ""} {
      error "eco: no hold path to [get_full_name $pin]"
    }
    lappend slacks [get_property $path slack]
  }
  if {![llength $slacks]} {
    error "eco: no A_DIN pin on $inst"
  }
  set slacks [lsort -real $slacks]
  puts [format "sram input hold before repair: %s pins=%d worst=%+.4f median=%+.4f" $inst [llength $slacks] \
    [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]]]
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
proc route_changes {before} {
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
  if {[dict size $changed]} {
    route_in_detail $::eco_to
  }
}
route_changes $before

# a net that the route lays round a crowded area can break a slew or load limit that the repairs saw on
# estimated wires, or not at all where case analysis holds the net constant (the derivative's scan enable
# net behind a buf_1, routed 2 mm round: 2.68 ns against 2.51 ns), so the second round extracts the routed
# design, repairs actual breaks alone and routes the changed nets again
if {$eco_to eq "12_2_eco"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $layout_dir/${eco_to}_routed.spef
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 $flow_dir/scale_spef.py $layout_dir/${eco_to}_routed.spef $factor $layout_dir/${eco_to}_routed_$corner.spef
    read_spef -corner $corner $layout_dir/${eco_to}_routed_$corner.spef
    read_spef -name shift_$corner $layout_dir/${eco_to}_routed_$corner.spef
  }
  # the test controls are free here, as in the route's own repair, so that the scan enable tree is judged
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set before [layout_state]
  global_route -start_incremental
  repair_design -slew_margin 0 -cap_margin 0
  detailed_placement
  route_changes $before
}
check_placement
global_connect

save_stage $eco_to
