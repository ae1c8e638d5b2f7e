source [file dirname [info script]]/load.tcl

# a stage of the flow, or a routed database with sign-off's parasitics of the slow corner
if {[info exists ::env(CLASSES_ODB)]} {
  read_timing_views
  read_db $::env(CLASSES_ODB)
  set ::clock_tree_built 1
  read_spef -corner slow $::env(CLASSES_SPEF)
  read_timed_constraints
} else {
  load_stage $::env(REPORT_STAGE) 0
  source $flow_dir/plan.tcl
  set_routing_layers -signal $signal_layers -clock $signal_layers
  estimate_parasitics -placement
  read_timed_constraints
}
set limit [expr {[info exists ::env(CLASSES_SLACK)] ? $::env(CLASSES_SLACK) : 0.0}]

# class of a path, from its ends and clocks
proc sram_pin {pin} {
  set inst [$pin instance]
  return [expr {$inst ne "NULL" && [get_property [get_cells [get_full_name $inst]] ref_name] in $::sram_masters}]
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set launch [get_property [get_property $path startpoint_clock] full_name]
  set capture [get_property [get_property $path endpoint_clock] full_name]
  if {![$end is_top_level_port]} {
    set end_master [get_property [get_cells [get_full_name [$end instance]]] ref_name]
    if {$end_master eq "sg13g2_slgcp_1"} {
      return clock_gate_enable
    }
  }
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return port
  }
  if {$launch ne $capture} {
    return bus_crossing
  }
  if {[sram_pin $start]} {
    return sram_read
  }
  if {[sram_pin $end]} {
    if {[string match u_matrix* $end_name]} {
      return matrix_address
    }
    return sram_input
  }
  if {[regexp {^u_image\[\d+\]\.(sum|image_q)} $end_name]} {
    return image_loop
  }
  if {[string match u_calib.* $start_name] && [string match u_calib.* $end_name]} {
    return calib_multiply_add
  }
  return other
}

# late clock arrival at the clock pin of the register or macro that starts a path, at the slow corner
proc launch_clock_arrival {path} {
  set start [get_property $path startpoint]
  if {[$start is_top_level_port]} {
    return ""
  }
  # a macro's BIST clock pin is tied off and has no arrival
  set clock_pins [get_pins -of_objects [get_cells [get_full_name [$start instance]]] -filter "is_clock == 1"]
  set late ""
  foreach pin $clock_pins {
    utl::redirectStringBegin
    report_arrival -scene slow -digits 4 $pin
    set text [utl::redirectStringEnd]
    if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> time]} {
      if {$late ne ""} {
        error "[get_full_name $start]: more than one clock pin with an arrival"
      }
      set late $time
    }
  }
  if {$late eq ""} {
    error "[get_full_name $start]: no clock arrival at its clock pins"
  }
  return $late
}

# cell and wire delay of the data path, the start's clock-to-output included, and the launch and capture
# times: the start's clock arrival, or for an input the reference register's arrival and the port's delay,
# and the end's clock arrival one period on
proc path_split {path} {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set clock [launch_clock_arrival $path]
  if {$clock eq ""} {
    set cells 0.0
    set launch $first
  } else {
    set cells [expr {$first - $clock}]
    set launch $clock
  }
  set wires 0.0
  set previous ""
  foreach point $points {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {$previous ne ""} {
      set step [expr {$arrival - [lindex $previous 1]}]
      if {[$pin instance] ne "NULL" && [$pin instance] eq [[lindex $previous 0] instance]} {
        set cells [expr {$cells + $step}]
      } else {
        set wires [expr {$wires + $step}]
      }
    }
    set previous [list $pin $arrival]
  }
  return [list $cells $wires $launch [expr {[$path target_clk_arrival] * 1e9}]]
}

set file [open $::env(CLASSES_OUT) w]
puts $file [join {class slack startpoint endpoint launch capture cells_ns wires_ns launch_ns capture_ns} \t]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 10000000 -endpoint_path_count 1 \
  -slack_max $limit]
set classes {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set class [path_class $path]
  dict incr count $class
  if {![dict exists $classes $class]
      || [get_property $path slack] < [get_property [dict get $classes $class] slack]} {
    dict set classes $class $path
  }
  lassign [path_split $path] cells wires launch_arrival capture_arrival
  set launch_clock [get_property $path startpoint_clock]
  set capture_clock [get_property $path endpoint_clock]
  puts $file [join [list $class [format %.4f [get_property $path slack]] \
    [get_full_name $start] [get_full_name $end] [get_name $launch_clock] [get_name $capture_clock] \
    [format %.4f $cells] [format %.4f $wires] [format %.4f $launch_arrival] [format %.4f $capture_arrival]] \t]
}
close $file

# count and worst path of each class
puts "path classes: [llength $paths] endpoints at or below $limit ns"
dict for {class path} $classes {
  lassign [path_split $path] cells wires launch capture
  puts [format "class %-18s %5d endpoints, worst %+.3f ns, %s to %s, cells %.3f ns, wires %.3f ns, launch %.3f ns, capture %.3f ns" \
    $class [dict get $count $class] [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] $cells $wires $launch $capture]
}
