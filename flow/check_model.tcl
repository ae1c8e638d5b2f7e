source [file dirname [info script]]/load.tcl

set views $::env(HANDOFF_DIR)
set block_name $::env(HANDOFF_BLOCK)
set corner $::env(HANDOFF_CORNER)

set failures 0
proc verdict {ok item text} {
  if {$ok} {
    puts [format "ok    %-14s %s" $item $text]
  } else {
    puts [format "FAIL  %-14s %s" $item $text]
    incr ::failures
  }
}

# arrays of tables of the limits file, each table a dict; values are plain words
proc read_tables {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set tables {}
  set current ""
  foreach line $lines {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^\[\[([\w.]+)\]\]$} $line -> current]} {
      dict lappend tables $current {}
      continue
    }
    if {[string index $line 0] eq "\["} {
      set current ""
      continue
    }
    if {$current eq ""} {
      continue
    }
    if {![regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
      error "line of $path not understood: $line"
    }
    set entries [dict get $tables $current]
    set entry [lindex $entries end]
    dict set entry $key [string map {"\[" "" "\]" "" , " " \" ""} $value]
    dict set tables $current [lreplace $entries end end $entry]
  }
  return $tables
}

# the first functional entry that names the object and holds the key binds
proc limit {tables kind name key} {
  foreach entry [dict get $tables $kind] {
    if {"func" in [dict get $entry modes] && [string match [dict get $entry name] $name] && [dict exists $entry $key]} {
      return [dict get $entry $key]
    }
  }
  return ""
}

# the block as the chip sees it: abstract and timing model
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $views/$block_name.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $views/${block_name}_$corner.lib
read_verilog $::env(MODEL_TOP)
link_design model_top
set tables [read_tables $::env(MODEL_LIMITS)]

# clocks at the block's ports, propagated, so that the model's own clock arcs apply from the pin;
# with ideal clocks the timer moves the pin by the model's clock tree path, which is no register's arrival
set arrival {}
set file [open $::env(MODEL_ARRIVAL)]
foreach {clock time} [read $file] {
  dict set arrival $clock $time
}
close $file
foreach clock {clk_core clk_bus} {
  create_clock -name $clock -period [limit $tables timing.clock $clock period_ns] [get_ports $clock]
  set_propagated_clock [get_clocks $clock]
}

# the chip's registers that talk to the block are clocked as late as the block's own registers on average,
# because the block's port budgets count from that arrival; each gets a virtual clock with that latency
foreach clock {clk_core clk_bus} {
  create_clock -name chip_$clock -period [limit $tables timing.clock $clock period_ns]
  set_clock_latency [dict get $arrival $clock] [get_clocks chip_$clock]
  lassign [limit $tables timing.clock $clock uncertainty_ns] hold setup
  set_clock_uncertainty -setup $setup [get_clocks "$clock chip_$clock"]
  set_clock_uncertainty -hold $hold [get_clocks "$clock chip_$clock"]
  puts [format "clock %s: period %s ns, uncertainty %s ns setup and %s ns hold, chip registers at %.4f ns" \
    $clock [limit $tables timing.clock $clock period_ns] $setup $hold [dict get $arrival $clock]]
}

# on-chip variation of the specification; the model's setup and hold arcs carry it, its clock-to-output
# arcs do not, so the chip derates them like any cell's
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drive and load
set driver [limit $tables timing.port * driver]
set load [limit $tables timing.port * load_ff]
set_driving_cell -lib_cell $driver -pin X [all_inputs]
set_load [expr {$load * 1e-15 / [sta::unit_scale capacitance]}] [all_outputs]

# port budgets by interface
set interface_clocks {link* clk_core pos_* clk_core drain_* clk_core axil_* clk_bus}
# the two low address bits select a byte of a 32-bit word, which the slave ignores, so the model has no arc
# from them
set unused_ports {axil_araddr[0] axil_araddr[1] axil_awaddr[0] axil_awaddr[1]}

set budgeted {}
set unbudgeted {}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_name $port}]] {
  set direction [get_property [get_ports $port] direction]
  set key [expr {$direction eq "input" ? "input_ns" : "output_ns"}]
  set window [limit $tables timing.port $port $key]
  set interface ""
  foreach {pattern clock} $interface_clocks {
    if {$interface eq "" && [string match $pattern $port]} {
      set interface $pattern
      set interface_clock $clock
    }
  }
  if {$window eq "" || $interface eq ""} {
    lappend unbudgeted $port
    continue
  }
  lassign $window least most
  if {$direction eq "input"} {
    set_input_delay -clock chip_$interface_clock -max $most [get_ports $port]
    set_input_delay -clock chip_$interface_clock -min $least [get_ports $port]
  } else {
    set_output_delay -clock chip_$interface_clock -max $most [get_ports $port]
    set_output_delay -clock chip_$interface_clock -min $least [get_ports $port]
  }
  dict lappend budgeted "$interface $direction $least $most $interface_clock" $port
}
puts "no functional budget: [join $unbudgeted]"

# worst slack of each interface, setup and hold
proc worst {port direction side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

set windows {}
dict for {group ports} $budgeted {
  lassign $group interface direction least most clock
  set results {}
  set untimed {}
  foreach port $ports {
    set setup [worst $port $direction max]
    set hold [worst $port $direction min]
    if {$setup eq "" || $hold eq ""} {
      if {$port ni $unused_ports} {
        lappend untimed $port
      }
      continue
    }
    lappend results [list $port $setup $hold]
  }
  if {![llength $results]} {
    verdict 0 "$interface $direction" "no port of [llength $ports] has an arc in the model"
    continue
  }
  set worst_setup [lindex [lsort -real -index 1 $results] 0]
  set worst_hold [lindex [lsort -real -index 2 $results] 0]
  set ok [expr {[lindex $worst_setup 1] >= 0 && [lindex $worst_hold 2] >= 0 && ![llength $untimed]}]
  verdict $ok "$interface $direction" [format "%s ns max, %s ns min on %s, %d ports: setup %+.3f ns (%s), hold %+.3f ns (%s)%s" \
    $most $least $clock [llength $ports] [lindex $worst_setup 1] [lindex $worst_setup 0] [lindex $worst_hold 2] [lindex $worst_hold 0] \
    [expr {[llength $untimed] ? ", no arc from [join [lrange $untimed 0 4]]" : ""}]]

  # a later chip clock eats setup margin of inputs and hold margin of outputs
  set earlier [expr {$direction eq "input" ? [lindex $worst_hold 2] : [lindex $worst_setup 1]}]
  set later [expr {$direction eq "input" ? [lindex $worst_setup 1] : [lindex $worst_hold 2]}]
  dict lappend windows $clock [list $earlier $later]
}

dict for {clock margins} $windows {
  set earliest [expr {[dict get $arrival $clock] - [tcl::mathfunc::min {*}[lmap pair $margins {lindex $pair 0}]]}]
  set latest [expr {[dict get $arrival $clock] + [tcl::mathfunc::min {*}[lmap pair $margins {lindex $pair 1}]]}]
  puts [format "clock %s: the chip's registers may be clocked from %.3f to %.3f ns after the block's clock port at %s" \
    $clock $earliest $latest $corner]
}

puts "model check $corner: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
