source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/parasitics.tcl

# one corner a session, because with several corners loaded the timer mixes their delays
set corner $::env(CLOCK_CORNER)
set parasitics $::env(CLOCK_SPEF)
set cell_library $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach file [list $layout_dir/final.odb $parasitics $::env(SDC) $cell_library] {
  if {![file readable $file]} {
    error "clock insertion: no file $file"
  }
}

read_physical_views
read_liberty $cell_library
foreach master $sram_masters {
  read_liberty [sram_view $master lib [join [lrange [split $corner _] 0 1] _]]
}
read_db $layout_dir/final.odb

# the constraints are read as before the tree: the port budgets play no part here, and reading
# them with the tree built would search every register for the one nearest the mean
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $parasitics

# a SPEF of an older layout leaves the new nets on estimates, so it is refused
lassign [parasitic_misses] missing partial
if {[llength $missing] || [llength $partial]} {
  error "clock insertion: $parasitics does not match $layout_dir/final.odb: [llength $missing] drivers without parasitics, [llength $partial] in part"
}

# arrival of the clock's rising edge at a pin, midway between early and late as the port budgets take it;
# empty where that clock does not reach the pin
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
    error "clock insertion: arrival at [get_full_name $pin] not understood: $text"
  }
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  return [expr {($early + $late) / 2 - $edge}]
}

proc report_sinks {clock port kind times} {
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  puts [format "clock_insertion corner=%s clock=%s port=%s sinks=%s pins=%d min_ns=%.4f mean_ns=%.4f max_ns=%.4f" \
    $::corner [get_name $clock] $port $kind $count [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

puts "clock_insertion corner=$corner layout=$layout_dir/final.odb parasitics=$parasitics"

# memories, found by their masters
set memory_pins {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $sram_masters} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "A_CLK"} {
        lappend memory_pins $pin
      }
    }
  }
}
if {![llength $memory_pins]} {
  error "clock insertion: no memory in $layout_dir/final.odb"
}
foreach pin $memory_pins {
  set reached([get_full_name $pin]) 0
}

foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]

  # registers of the clock, memories apart
  set times {}
  foreach pin [all_registers -clock [get_name $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
      continue
    }
    set time [rise_arrival $pin $clock]
    if {$time eq ""} {
      error "clock insertion: no rising edge of [get_name $clock] at [get_full_name $pin]"
    }
    lappend times $time
  }
  if {![llength $times]} {
    error "clock insertion: [get_name $clock] reaches no register"
  }
  report_sinks $clock $port registers $times

  set times {}
  foreach pin $memory_pins {
    set time [rise_arrival $pin $clock]
    if {$time ne ""} {
      lappend times $time
      incr reached([get_full_name $pin])
    }
  }
  if {[llength $times]} {
    report_sinks $clock $port memories $times
  }
}

foreach {pin count} [array get reached] {
  if {$count != 1} {
    error "clock insertion: $pin is reached by $count clocks"
  }
}
