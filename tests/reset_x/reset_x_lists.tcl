source [file dirname [info script]]/../../flow/load.tcl

set table $::env(RESET_X_LISTS)
set corner slow_1p08V_125C
set cell_library $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach file [list $layout_dir/final.odb $::env(SDC) $cell_library] {
  if {![file readable $file]} {
    error "reset lists: no file $file"
  }
}

read_physical_views
read_liberty $cell_library
foreach master $sram_masters {
  read_liberty [sram_view $master lib slow_1p08V]
}
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_timed_constraints

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}

# clock root and nearest clock gate of a clock pin, traced back through the tree's single-input cells
set clock_source {}

proc clock_of_pin {pin} {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    return [list - -]
  }
  set net_name [get_full_name $net]
  if {[dict exists $::clock_source $net_name]} {
    return [dict get $::clock_source $net_name]
  }
  set ports [get_ports -of_objects $net -filter "direction == input"]
  if {[llength $ports]} {
    set port [get_full_name [lindex $ports 0]]
    set found [list [expr {[dict exists $::clock_ports $port] ? [dict get $::clock_ports $port] : "-"}] -]
  } else {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "reset lists: net $net_name has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_clock_gate]} {
      lassign [clock_of_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]] root upstream
      if {$upstream ne "-"} {
        error "reset lists: clock gate [get_full_name $cell] sits behind clock gate $upstream"
      }
      set found [list $root [get_full_name $cell]]
    } else {
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] == 0} {
        set found [list - -]
      } elseif {[llength $inputs] == 1} {
        set found [clock_of_pin $inputs]
      } else {
        error "reset lists: [get_full_name $cell] ([get_property $cell ref_name]) has [llength $inputs] inputs on a clock path"
      }
    }
  }
  dict set ::clock_source $net_name $found
  return $found
}

# synchronizers: the reset port reaches one register, which reaches one more, whose output reaches the clear pins.
# Scan data pins are left out, because the chains pass through the synchronizers
set register_cells {}
set macro_cells {}
foreach cell [all_registers -cells -edge_triggered] {
  if {[get_property $cell ref_name] in $sram_masters} {
    dict set macro_cells [get_full_name $cell] $cell
  } elseif {![get_property $cell is_clock_gate]} {
    dict set register_cells [get_full_name $cell] $cell
  }
}
set async_pins {}
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}

proc reached {from} {
  set registers {}
  set clears {}
  foreach pin [get_fanout -from $from -endpoints_only -flat] {
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] eq "SCD"} {
      continue
    }
    if {[dict exists $::async_pins [get_full_name $pin]]} {
      lappend clears $pin
    } elseif {![get_property $pin is_register_clock]} {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $::register_cells $name]} {
        dict set registers $name 1
      }
    }
  }
  return [list [dict keys $registers] $clears]
}

proc outputs_of {name} {
  return [get_pins -of_objects [dict get $::register_cells $name] -filter "direction == output"]
}

set resets {}
foreach port [all_inputs] {
  set port_name [get_full_name $port]
  if {[dict exists $clock_ports $port_name]} {
    continue
  }
  lassign [reached $port] firsts clears
  if {[llength $firsts] != 1 || [llength $clears]} {
    continue
  }
  set first [lindex $firsts 0]
  lassign [reached [outputs_of $first]] seconds clears
  if {[llength $seconds] != 1 || [llength $clears]} {
    continue
  }
  set second [lindex $seconds 0]
  lassign [reached [outputs_of $second]] loads clears
  if {![llength $clears]} {
    continue
  }
  set cleared {}
  foreach pin $clears {
    dict set cleared [get_full_name [get_cells -of_objects $pin]] 1
  }
  dict set resets $port_name [dict create first $first second $second cleared $cleared]
  puts "reset lists: $port_name through $first and $second clears [dict size $cleared] registers"
}
if {[dict size $resets] != [llength [all_clocks]]} {
  error "reset lists: [dict size $resets] reset synchronizers for [llength [all_clocks]] clocks"
}

# reset latches: a latch whose data pin a synchronizer drives and whose output reaches clear pins, such as the
# port reset. The registers behind it are listed as cleared by the latch, not by the synchronizer
set latch_cells {}
foreach cell [all_registers -cells -level_sensitive] {
  dict set latch_cells [get_full_name $cell] $cell
}
set latches {}
foreach {reset sync} $resets {
  set second [dict get $register_cells [dict get $sync second]]
  foreach pin [get_fanout -from [get_pins -of_objects $second -filter "direction == output"] -endpoints_only -flat] {
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $latch_cells $name]} {
      continue
    }
    set cell [dict get $latch_cells $name]
    lassign [reached [get_pins -of_objects $cell -filter "direction == output"]] loads clears
    if {![llength $clears]} {
      continue
    }
    set cleared {}
    foreach clear $clears {
      dict set cleared [get_full_name [get_cells -of_objects $clear]] 1
    }
    dict set latches $name [dict create passes $reset cell $cell cleared $cleared]
    puts "reset lists: $name passes $reset and clears [dict size $cleared] registers"
  }
}

set file [open $table.new w]
puts $file "# written by [info script] from $layout_dir/final.odb"
puts $file [join {kind name clock gate resets} \t]

foreach {reset sync} $resets {
  set second [dict get $register_cells [dict get $sync second]]
  set clock [lindex [clock_of_pin [get_pins -of_objects $second -filter "is_register_clock"]] 0]
  puts $file [join [list synchronizer [dict get $sync second] $clock - $reset] \t]
}

foreach {name latch} $latches {
  set clock [lindex [clock_of_pin [get_pins -of_objects [dict get $latch cell] -filter "is_register_clock"]] 0]
  puts $file [join [list latch $name $clock - [dict get $latch passes]] \t]
}

# registers, with their clock, clock gate and the resets whose synchronizer clears them
set counts {}
dict for {name cell} $register_cells {
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
  if {[llength $clock_pin] != 1} {
    error "reset lists: register $name has [llength $clock_pin] clock pins"
  }
  lassign [clock_of_pin $clock_pin] clock gate
  if {$clock eq "-"} {
    dict incr counts unclocked
    continue
  }
  set by {}
  foreach {reset sync} [concat $resets $latches] {
    if {[dict exists [dict get $sync cleared] $name]} {
      lappend by $reset
    }
  }
  puts $file [join [list register $name $clock $gate [expr {[llength $by] ? [join $by ,] : "-"}]] \t]
  dict incr counts register
}

foreach cell [get_cells -hierarchical -filter "is_clock_gate"] {
  lassign [clock_of_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]] clock upstream
  puts $file [join [list clock_gate [get_full_name $cell] $clock - -] \t]
  dict incr counts clock_gate
}

dict for {name cell} $macro_cells {
  lassign [clock_of_pin [get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"]] clock gate
  puts $file [join [list macro $name $clock $gate -] \t]
  dict incr counts macro
}

# the clock of each output port is the capture clock of its worst path
foreach port [all_outputs] {
  set paths [find_timing_paths -to $port -path_delay max]
  set clock -
  if {[llength $paths]} {
    set clock [get_property [get_property [lindex $paths 0] endpoint_clock] full_name]
  }
  puts $file [join [list port [get_full_name $port] $clock - -] \t]
  dict incr counts port
}
close $file
file rename -force $table.new $table
puts "reset lists done: [join [lmap {kind count} $counts {format "%s %d" $kind $count}] {, }], written to $table"
