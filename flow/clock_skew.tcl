source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/parasitics.tcl

# one corner a session, setup and hold both at that corner; with both corners in one session the fast
# corner would be timed with the slow delays
set corner $::env(SKEW_CORNER)
set parasitics $::env(SKEW_SPEF)
if {$corner ni {slow_1p08V_125C fast_1p32V_m40C}} {
  error "clock skew: corner $corner is neither slow_1p08V_125C nor fast_1p32V_m40C"
}
set cell_library $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach file [list $layout_dir/final.odb $parasitics $::env(SDC) $cell_library] {
  if {![file readable $file]} {
    error "clock skew: no file $file"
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

lassign [parasitic_misses] missing partial
if {[llength $missing] || [llength $partial]} {
  error "clock skew: $parasitics does not match $layout_dir/final.odb: [llength $missing] drivers without parasitics, [llength $partial] in part"
}

set async_pins {}
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
set latches {}
foreach cell [all_registers -cells -level_sensitive] {
  dict set latches [get_full_name $cell] 1
}
puts "clock_skew latches corner=$corner [lsort [dict keys $latches]]"

proc cell_name {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

# a latch that borrows has a setup slack of zero by construction; an earlier closing edge takes from the
# borrow that is left, so that is the figure of its data pin
proc closing_margin {path launch} {
  set slack [get_property $path slack]
  utl::redirectStringBegin
  report_checks -path_delay max -from [get_clocks $launch] -to [get_property $path endpoint] -format full
  set text [utl::redirectStringEnd]
  if {[regexp {max time borrow\s+(-?[0-9.]+)} $text -> limit] && [regexp {actual time borrow\s+(-?[0-9.]+)} $text -> borrowed]} {
    return [expr {$slack + $limit - $borrowed}]
  }
  return $slack
}

# paths between the domains by the edge of clk_bus that launches or captures them. Paths from or to a port
# are left out, because their budgets count from the mean register arrival of their own clock
set classes {
  {clk_core {} clk_bus rise}
  {clk_core {} clk_bus fall}
  {clk_bus rise clk_core {}}
  {clk_bus fall clk_core {}}
}
set figures {}
foreach class $classes {
  lassign $class launch launch_edge capture capture_edge

  # a reset that reaches the port reset latch while it is open passes straight from clk_core and does not
  # move with clk_bus, and one that reaches it closed leaves at the opening edge, so the paths from a latch
  # are timed from that edge without the borrow
  if {$launch eq "clk_bus"} {
    foreach latch [dict keys $latches] {
      set_max_time_borrow 0 [get_cells $latch]
    }
  }
  set from [expr {$launch_edge eq "" ? "-from" : "-${launch_edge}_from"}]
  set to [expr {$capture_edge eq "" ? "-to" : "-${capture_edge}_to"}]
  set name [string trimright "$launch:$launch_edge" :]/[string trimright "$capture:$capture_edge" :]
  foreach delay {max min} {
    set ports 0
    foreach path [find_timing_paths $from [get_clocks $launch] $to [get_clocks $capture] -path_delay $delay \
        -group_path_count 10000000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[$start is_top_level_port] || [$end is_top_level_port]} {
        incr ports
        continue
      }
      set clear [dict exists $async_pins [get_full_name $end]]
      set check [dict get {max {setup recovery} min {hold removal}} $delay]
      set check [lindex $check $clear]
      set slack [get_property $path slack]
      if {$delay eq "max" && [dict exists $latches [cell_name $end]]} {
        set slack [closing_margin $path $launch]
      }
      set entry [list $slack [get_full_name $start] [get_full_name $end]]
      foreach key [list [list $name $check] [list $name $check latch [cell_name $end]] [list $name $check latch [cell_name $start]]] {
        if {[llength $key] > 2 && ![dict exists $latches [lindex $key 3]]} {
          continue
        }
        dict lappend figures $key $entry
      }
    }
    if {$ports} {
      puts "clock_skew ports corner=$corner class=$name delay=$delay paths=$ports"
    }
  }
}

proc worst {entries} {
  return [lindex [lsort -real -index 0 $entries] 0]
}

# worst slack of each class and check, and of each latch among them
set period $::env(CORE_PERIOD)
foreach class $classes {
  lassign $class launch launch_edge capture capture_edge
  set name [string trimright "$launch:$launch_edge" :]/[string trimright "$capture:$capture_edge" :]
  foreach check {setup hold recovery removal} {
    set key [list $name $check]
    if {![dict exists $figures $key]} {
      puts "clock_skew slack corner=$corner period=$period class=$name check=$check endpoints=0 worst=none"
      continue
    }
    lassign [worst [dict get $figures $key]] slack start end
    puts [format "clock_skew slack corner=%s period=%s class=%s check=%s endpoints=%d worst=%.3f start=%s end=%s" \
      $corner $period $name $check [llength [dict get $figures $key]] $slack $start $end]
  }
}
dict for {key entries} $figures {
  if {[llength $key] > 2} {
    lassign $key name check - latch
    lassign [worst $entries] slack start end
    puts [format "clock_skew latch corner=%s period=%s latch=%s class=%s check=%s endpoints=%d worst=%.3f start=%s end=%s" \
      $corner $period $latch $name $check [llength $entries] $slack $start $end]
  }
}

# a later clk_bus edge takes its delay from the setup of the paths that it launches and the hold of the
# paths that it captures, an earlier one from the hold of the first and the setup of the second
proc least {keys} {
  set entries {}
  foreach key $keys {
    if {[dict exists $::figures $key]} {
      lappend entries [worst [dict get $::figures $key]]
    }
  }
  if {![llength $entries]} {
    return {none - -}
  }
  return [worst $entries]
}

foreach edge {rise fall} {
  set launched clk_bus:$edge/clk_core
  set captured clk_core/clk_bus:$edge
  set late [least [list [list $launched setup] [list $launched recovery] [list $captured hold] [list $captured removal]]]
  set early [least [list [list $launched hold] [list $launched removal] [list $captured setup] [list $captured recovery]]]
  foreach {direction figure} [list late $late early $early] {
    lassign $figure slack start end
    if {$slack ne "none"} {
      set slack [format %.3f $slack]
    }
    puts "clock_skew limit corner=$corner period=$period edge=$edge direction=$direction skew=$slack start=$start end=$end"
  }
}
puts "clock_skew done"
