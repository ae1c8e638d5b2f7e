source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/parasitics.tcl

# one corner a session: setup and recovery at the slow corner, hold and removal at the fast
set corner $::env(PORT_CORNER)
set parasitics $::env(PORT_SPEF)
if {![dict exists {slow_1p08V_125C max fast_1p32V_m40C min} $corner]} {
  error "port reset: corner $corner is neither slow_1p08V_125C nor fast_1p32V_m40C"
}
set delay [dict get {slow_1p08V_125C max fast_1p32V_m40C min} $corner]
set cell_library $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach file [list $layout_dir/final.odb $parasitics $::env(SDC) $cell_library] {
  if {![file readable $file]} {
    error "port reset: no file $file"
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
  error "port reset: $parasitics does not match $layout_dir/final.odb: [llength $missing] drivers without parasitics, [llength $partial] in part"
}

set latch [get_cells u_port_reset]
if {[llength $latch] != 1 || [get_property $latch ref_name] ne "sg13g2_dlhq_1"} {
  error "port reset: no latch u_port_reset of cell sg13g2_dlhq_1 in $layout_dir/final.odb"
}
set latch_data [get_pins u_port_reset/D]
set latch_output [get_pins u_port_reset/Q]
set ready_ports [get_ports {axil_awready axil_wready axil_arready}]
set period $::env(CORE_PERIOD)
set failures 0

proc worst_path {args} {
  set paths [find_timing_paths -path_delay $::delay {*}$args]
  if {![llength $paths]} {
    return {}
  }
  return [lindex $paths 0]
}

proc judge {what path} {
  if {$path eq {}} {
    puts "port reset: FAIL $what: no timed path"
    incr ::failures
    return
  }
  set slack [get_property $path slack]
  set verdict [expr {$slack >= 0 ? "met" : "FAIL"}]
  if {$slack < 0} {
    incr ::failures
  }
  puts [format "port reset period=%s corner=%s %s: slack %.3f ns, %s to %s (%s)" $::period $::corner $what $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $verdict]
}

# the latch's own check: setup with the time that a reset at a bus edge borrows, and hold at its closing edge
judge latch [worst_path -to $latch_data]
if {$delay eq "max"} {
  utl::redirectStringBegin
  report_checks -path_delay max -to $latch_data -format full
  set text [utl::redirectStringEnd]
  if {![regexp {max time borrow\s+(-?[0-9.]+)} $text -> limit] || ![regexp {actual time borrow\s+(-?[0-9.]+)} $text -> borrowed]} {
    error "port reset: the latch's report gives no time borrowing"
  }
  puts [format "port reset period=%s corner=%s borrow: %.3f ns of %.3f ns" $period $corner $borrowed $limit]
  if {$borrowed > $limit} {
    incr failures
  }
}

# the ready outputs, through the latch
foreach port $ready_ports {
  judge "ready [get_full_name $port]" [worst_path -through $latch_output -to $port]
}

# every clear pin behind the latch, with its recovery or removal check
set async_pins {}
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
set clears {}
foreach pin [get_fanout -from $latch_output -endpoints_only -flat] {
  if {![$pin is_top_level_port] && [dict exists $async_pins [get_full_name $pin]]} {
    lappend clears $pin
  }
}

# the slave's ready register and every register of the control registers that has a clear pin
set expected {}
foreach cell [all_registers -cells -edge_triggered] {
  set name [get_full_name $cell]
  if {[string match u_regs.* $name] || [string match u_axil.ready_enable* $name]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[dict exists $async_pins [get_full_name $pin]]} {
        dict set expected [get_full_name $pin] 1
      }
    }
  }
}
set reached {}
foreach pin $clears {
  dict set reached [get_full_name $pin] 1
}
set outside 0
dict for {name value} $expected {
  if {![dict exists $reached $name]} {
    puts "port reset: FAIL clear pin $name is not behind the latch"
    incr failures
  }
}
foreach pin $clears {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![string match u_regs.* $cell] && ![string match u_axil.ready_enable* $cell]} {
    incr outside
  }
}
if {![dict size $expected] || [dict size $reached] != [dict size $expected] || $outside} {
  puts "port reset: FAIL [dict size $reached] clear pins behind the latch, [dict size $expected] expected, $outside outside the control registers and the ready register"
  incr failures
}

set check [dict get {max recovery min removal} $delay]
set worst {}
set untimed 0
foreach pin $clears {
  set path [worst_path -through $latch_output -to $pin]
  if {$path eq {}} {
    incr untimed
    continue
  }
  if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
}
if {$untimed} {
  puts "port reset: FAIL $untimed clear pins behind the latch have no $check check"
  incr failures
}
judge "$check of [llength $clears] clear pins" $worst

if {$failures} {
  error "port reset: $failures checks failed at $corner, core period $period ns"
}
puts "port_reset done"
