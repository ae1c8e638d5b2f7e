source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/clock_delay.tcl

# Clock arrivals that the memory clock plan and the port register window bound (doc/plan.rst,
# "Clock tree"), at one corner a session, since with several corners loaded the timer mixes their
# delays. flow/clock_plan.py judges the lists of both corners against the plan's windows.
set corner $::env(PLAN_CORNER)
set parasitics $::env(PLAN_SPEF)
set database $::env(PLAN_DB)
set cell_library $platform_dir/lib/sg13g2_stdcell_$corner.lib
# a layout before routing is timed on wires estimated from its placement or global route, a routed one on its extraction
set files [list $database $::env(SDC) $cell_library]
if {$parasitics ni {"" placement global_routing}} {
  lappend files $parasitics
}
foreach file $files {
  if {![file readable $file]} {
    error "clock plan: no file $file"
  }
}

read_physical_views
read_liberty $cell_library
foreach master $sram_masters {
  read_liberty [sram_view $master lib [join [lrange [split $corner _] 0 1] _]]
}
read_db $database

# the constraints are read as before the tree, as clock_insertion.tcl does: only the clocks count here
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$parasitics in {"" placement global_routing}} {
  read_layout_settings
  set estimate [expr {$parasitics eq "" ? "placement" : $parasitics}]
  estimate_parasitics -$estimate
  set parasitics "wires estimated from $estimate"
} else {
  read_spef $parasitics
  lassign [parasitic_misses] missing partial
  if {[llength $missing] || [llength $partial]} {
    error "clock plan: $parasitics does not match $database: [llength $missing] drivers without parasitics, [llength $partial] in part"
  }
}

# arrival of the clock's rising edge at a pin, midway between early and late; empty where it does not reach
proc rise_arrival {pin clock} {
  utl::redirectStringBegin
  report_arrival -digits 4 $pin
  set text [utl::redirectStringEnd]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock plan: arrival at [get_full_name $pin] not understood: $text"
  }
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  return [expr {($early + $late) / 2 - $edge}]
}

set out [open $::env(PLAN_FILE) w]
puts $out "# clock arrivals at corner $corner, ns from the clock's edge at its port: $database with $parasitics"

# each register's clock pin by its cell, memories apart, and the mean of each clock
set clock_pin [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $sram_masters} {
      continue
    }
    set time [rise_arrival $pin $clock]
    if {$time eq ""} {
      error "clock plan: no rising edge of $name at [get_full_name $pin]"
    }
    lappend times $time
    dict set clock_pin [get_full_name $cell] [list $name $pin $time]
  }
  if {![llength $times]} {
    error "clock plan: $name reaches no register"
  }
  puts $out [format "mean\t%s\t%d\t%.4f" $name [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# every macro's clock pin
set memories 0
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ni $sram_masters} {
    continue
  }
  set pin [get_pins [get_full_name $cell]/A_CLK]
  set time [rise_arrival $pin [get_clocks clk_core]]
  if {$time eq ""} {
    error "clock plan: clk_core does not reach [get_full_name $pin]"
  }
  puts $out [format "memory\t%s\t%s\t%.4f" [get_full_name $cell] [memory_kind [get_full_name $cell]] $time]
  incr memories
}
if {$memories == 0} {
  error "clock plan: no memory in $database"
}

# the registers that take or drive a data port (port_registers in clock_delay.tcl)
set port_registers [port_registers]
dict for {cell entry} $port_registers {
  lassign $entry name pin way
  puts $out [format "port\t%s\t%s\t%s\t%.4f" $cell $name $way [lindex [dict get $clock_pin $cell] 2]]
}
close $out
puts "clock plan: corner $corner, [dict size $clock_pin] registers, $memories memories, [dict size $port_registers] port registers"
