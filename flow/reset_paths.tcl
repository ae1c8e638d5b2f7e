source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/parasitics.tcl

# one corner a session, as the other final reports take them: setup at the slow corner, hold at the fast
set corner $::env(RESET_CORNER)
set parasitics $::env(RESET_SPEF)
set table $::env(RESET_OUT)
if {![dict exists {slow_1p08V_125C max fast_1p32V_m40C min} $corner]} {
  error "reset paths: corner $corner is neither slow_1p08V_125C nor fast_1p32V_m40C"
}
set delay [dict get {slow_1p08V_125C max fast_1p32V_m40C min} $corner]
set check [dict get {max setup min hold} $delay]
set cell_library $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach file [list $layout_dir/final.odb $parasitics $::env(SDC) $cell_library] {
  if {![file readable $file]} {
    error "reset paths: no file $file"
  }
}

read_physical_views
read_liberty $cell_library
foreach master $sram_masters {
  read_liberty [sram_view $master lib [join [lrange [split $corner _] 0 1] _]]
}
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_spef $parasitics
read_timed_constraints

# a SPEF of another layout leaves nets on estimates, so it is refused
lassign [parasitic_misses] missing partial
if {[llength $missing] || [llength $partial]} {
  error "reset paths: $parasitics does not match $layout_dir/final.odb: [llength $missing] drivers without parasitics, [llength $partial] in part"
}

# registers and their clocks
set clock_ports {}
set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
  foreach cell [all_registers -clock [get_name $clock] -cells -edge_triggered] {
    if {![get_property $cell is_macro] && ![get_property $cell is_clock_gate]} {
      dict set clock_of [get_full_name $cell] [get_name $clock]
    }
  }
}
set async_pins {}
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
if {![dict size $clock_of] || ![dict size $async_pins]} {
  error "reset paths: no clocked register or no clear pin in $layout_dir/final.odb"
}

# registers that a pin reaches at their data or scan pins, by name, and the clear pins that it reaches
proc reached_registers {from} {
  set found {}
  foreach pin [get_fanout -from $from -endpoints_only -flat] {
    if {[$pin is_top_level_port] || [get_property $pin is_register_clock] || [dict exists $::async_pins [get_full_name $pin]]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $::clock_of $name]} {
      dict set found $name $cell
    }
  }
  return $found
}

proc reached_clears {from} {
  set found {}
  foreach pin [get_fanout -from $from -endpoints_only -flat] {
    if {![$pin is_top_level_port] && [dict exists $::async_pins [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# whether a register takes another's output at its data pin, not only at its scan pin: the scan chain
# can put a port's first register ahead of the other domain's second reset stage (the derivative's
# access_wdata[18] ahead of a bus reset stage)
proc takes_at_data {first_cell second_cell} {
  foreach pin [get_fanout -from [outputs_of $first_cell] -endpoints_only -flat] {
    if {![$pin is_top_level_port] && [get_full_name [get_cells -of_objects $pin]] eq [get_full_name $second_cell]
        && [get_property $pin lib_pin_name] eq "D"} {
      return 1
    }
  }
  return 0
}

proc outputs_of {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

# synchronizers
# a reset synchronizer is an input port that reaches one register alone, whose output reaches one
# register of the same clock, whose output in turn reaches clear pins
set synchronizers {}
foreach port [all_inputs] {
  set port_name [get_full_name $port]
  if {[dict exists $clock_ports $port_name]} {
    continue
  }
  set firsts [reached_registers $port]
  if {[dict size $firsts] != 1} {
    continue
  }
  lassign $firsts first first_cell
  set clock [dict get $clock_of $first]
  set found {}
  dict for {second second_cell} [reached_registers [outputs_of $first_cell]] {
    if {[dict get $clock_of $second] ne $clock || ![takes_at_data $first_cell $second_cell]} {
      continue
    }
    foreach output [outputs_of $second_cell] {
      set clears [reached_clears $output]
      if {[llength $clears]} {
        lappend found [list $second $output $clears]
      }
    }
  }
  if {[llength $found] > 1} {
    error "reset paths: $port_name reaches [llength $found] registers after $first that drive clear pins"
  }
  if {![llength $found]} {
    continue
  }
  if {[dict exists $synchronizers $clock]} {
    error "reset paths: $clock has two reset synchronizers, from [dict get $synchronizers $clock port] and $port_name"
  }
  lassign [lindex $found 0] second output clears
  dict set synchronizers $clock [dict create port $port_name first $first second $second output $output clears $clears]
  puts "reset_paths synchronizer reset=$port_name clock=$clock first=$first second=$second\
    output=[get_full_name $output] clear_pins=[llength $clears]"
}
foreach clock [all_clocks] {
  if {![dict exists $synchronizers [get_name $clock]]} {
    error "reset paths: no reset synchronizer found on [get_name $clock] ([dict size $synchronizers] found)"
  }
}

# reset latches
# a latch whose data pin a synchronizer drives and whose output reaches clear pins passes that reset on to
# them, as the port reset does for the bus port and the control registers. Its paths start at the latch
set latch_clock {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock [get_name $clock] -cells -level_sensitive] {
    dict set latch_clock [get_full_name $cell] [get_name $clock]
  }
}
set latches {}
dict for {clock sync} $synchronizers {
  foreach pin [get_fanout -from [dict get $sync output] -endpoints_only -flat] {
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![dict exists $latch_clock $name]} {
      continue
    }
    set found {}
    foreach output [outputs_of $cell] {
      set clears [reached_clears $output]
      if {[llength $clears]} {
        lappend found [list $output $clears]
      }
    }
    if {[llength $found] != 1} {
      continue
    }
    lassign [lindex $found 0] output clears
    dict set latches $name [dict create port [dict get $sync port] passes $clock clock [dict get $latch_clock $name] \
      output $output clears $clears]
    puts "reset_paths latch reset=$name passes=[dict get $sync port] clock=[dict get $latch_clock $name]\
      output=[get_full_name $output] clear_pins=[llength $clears]"
  }
}

# the class of a path's end; check stands for the recovery or removal check on a clear pin of this reset
proc endpoint_class {end clears cleared} {
  if {[$end is_top_level_port]} {
    return port
  }
  if {[dict exists $clears [get_full_name $end]]} {
    return check
  }
  set cell [get_cells -of_objects $end]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    return sram
  }
  if {[get_property $cell is_clock_gate]} {
    return clock_gate
  }
  if {[get_property $end lib_pin_name] eq "SCD"} {
    return scan_data
  }
  if {[dict exists $cleared [get_full_name $cell]]} {
    return cleared_register
  }
  return other_register
}

# the register whose clear pin a path passes first
proc cleared_through {path clears} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[dict exists $clears [get_full_name $pin]]} {
      return [get_full_name [get_cells -of_objects $pin]]
    }
  }
  error "reset paths: a path to [get_full_name [get_property $path endpoint]] passes no clear pin"
}

# the sources of the tables: each synchronizer under its reset port, then each latch under its own name
set sources {}
dict for {clock sync} $synchronizers {
  dict set sources [dict get $sync port] [dict create clock $clock output [dict get $sync output] \
    clears [dict get $sync clears] passes -]
}
dict for {name latch} $latches {
  dict set sources $name [dict create clock [dict get $latch clock] output [dict get $latch output] \
    clears [dict get $latch clears] passes [dict get $latch port]]
}

# ends that the reset also reaches without a clear pin, such as the AND gates that hold the SRAM enables and
# the ready and valid outputs while it is asserted
dict for {reset source} $sources {
  set gated {}
  foreach pin [get_fanout -from [dict get $source output] -endpoints_only -flat] {
    if {![dict exists $async_pins [get_full_name $pin]]} {
      dict set gated [get_full_name $pin] 1
    }
  }
  dict set sources $reset gated $gated
}

# the timer skips preset and clear arcs by default; from here paths continue from a clear pin through
# its register's output. The recovery and removal checks on the clear pins are timed either way
set ::sta_preset_clear_arcs_enabled 1

set class_names {port sram other_register cleared_register clock_gate scan_data check}
set file [open $table.new w]
puts $file [join {reset clock check class slack startpoint through endpoint gated} \t]
set total 0
dict for {reset source} $sources {
  set clock [dict get $source clock]
  set clear_pins [dict get $source clears]
  set gated [dict get $source gated]
  set clears {}
  set cleared {}
  foreach pin $clear_pins {
    dict set clears [get_full_name $pin] 1
    dict set cleared [get_full_name [get_cells -of_objects $pin]] 1
  }
  # a latch passes its reset no earlier than the synchronizer asserts it, so the registers that the
  # synchronizer clears are held by then as well
  set passes [dict get $source passes]
  if {$passes ne "-"} {
    foreach pin [dict get $sources $passes clears] {
      dict set cleared [get_full_name [get_cells -of_objects $pin]] 1
    }
  }

  set paths [find_timing_paths -path_delay $delay -through [dict get $source output] -through $clear_pins \
    -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst {}
  set count {}
  set ungated_worst {}
  set ungated_count {}
  foreach path $paths {
    set end [get_property $path endpoint]
    set class [endpoint_class $end $clears $cleared]
    dict incr count $class
    set slack [get_property $path slack]
    if {![dict exists $worst $class] || $slack < [get_property [dict get $worst $class] slack]} {
      dict set worst $class $path
    }
    set is_gated [dict exists $gated [get_full_name $end]]
    if {!$is_gated} {
      dict incr ungated_count $class
      if {![dict exists $ungated_worst $class] || $slack < [dict get $ungated_worst $class]} {
        dict set ungated_worst $class $slack
      }
    }
    puts $file [join [list $reset $clock $check $class [format %.4f $slack] [get_full_name [get_property $path startpoint]] \
      [cleared_through $path $clears] [get_full_name $end] [expr {$is_gated ? "yes" : "no"}]] \t]
  }
  if {![dict exists $count check]} {
    error "reset paths: $reset has no [dict get {setup recovery hold removal} $check] check on its [llength $clear_pins] clear pins"
  }
  if {[dict size $count] < 2} {
    error "reset paths: no $check path from $reset passes a clear pin beyond the clear pins' own checks"
  }
  incr total [llength $paths]

  foreach class $class_names {
    if {![dict exists $count $class]} {
      puts "reset_paths period=$::env(CORE_PERIOD) corner=$corner check=$check reset=$reset class=$class endpoints=0"
      continue
    }
    set path [dict get $worst $class]
    set ungated [expr {[dict exists $ungated_count $class] ? [dict get $ungated_count $class] : 0}]
    set ungated_slack none
    if {$ungated} {
      set ungated_slack [format %.3f [dict get $ungated_worst $class]]
    }
    puts [format "reset_paths period=%s corner=%s check=%s reset=%s class=%s endpoints=%d worst=%.3f ungated=%d ungated_worst=%s start=%s through=%s end=%s" \
      $::env(CORE_PERIOD) $corner $check $reset $class [dict get $count $class] [get_property $path slack] $ungated $ungated_slack \
      [get_full_name [get_property $path startpoint]] [cleared_through $path $clears] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $file
file rename -force $table.new $table
puts "reset_paths done: [dict size $sources] resets, $total endpoints, written to $table"
