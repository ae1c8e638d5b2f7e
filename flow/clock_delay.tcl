# mean arrival at a list of clock pins, midway between early and late, at one corner
proc mean_pin_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    utl::redirectStringBegin
    report_arrival -scene $corner -digits 4 [get_pins $pin]
    set text [utl::redirectStringEnd]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no clock arrival at $pin"
    }
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc memory_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [$inst getName]/A_CLK
    }
  }
  return $pins
}

# inputs on a clock port's net that lead on, antenna diodes apart
proc port_loads {port} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"] {
    if {[llength [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]} {
      lappend loads $pin
    }
  }
  return $loads
}

# the root pin of a tree: the one load of the clock port's net that belongs to it
proc tree_root {port exclude} {
  foreach pin [port_loads $port] {
    if {[get_full_name $pin] ne $exclude} {
      return [get_full_name $pin]
    }
  }
  error "no tree below $port"
}

set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 \
  sg13g2_buf_1}
set delay_count 0

proc insert_delay {root_pin cell} {
  incr ::delay_count
  return [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $root_pin] \
    -buffer_name clock_delay_$::delay_count -net_name clock_delay_$::delay_count]]
}

proc remove_delays {names} {
  # an unknown name would have remove_buffers take out every buffer, the clock trees too
  foreach name $names {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      error "no delay cell $name"
    }
  }
  remove_buffers $names
  foreach name $names {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      error "delay cell $name stayed"
    }
  }
}

# arrival of the rising clock edge at one pin at one corner, midway between early and late
proc pin_arrival {pin corner} {
  utl::redirectStringBegin
  report_arrival -scene $corner -digits 4 [get_pins $pin]
  set text [utl::redirectStringEnd]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# delay cells go in ahead of a tree's root until its mean arrival at each corner is as near that
# corner's target as the cells allow; the largest miss of the corners is what counts, and the first
# corner sets the bulk. Whatever goes in ahead of the root moves every sink alike, so a try is
# judged by the arrival at the root cell's output. Whole delay cells take the bulk. The rest is
# settled by trying every one or two cells in place, and a third cell behind the four best of
# those that fall short at the first corner, since a cell's delay depends on what drives it and
# what it drives. Returns the mean arrival at each corner
proc delay_tree {root_pin measure targets} {
  set probe [get_full_name [get_pins -of_objects [get_cells -of_objects [get_pins $root_pin]] -filter "direction == output"]]
  set aims {}
  dict for {corner target} $targets {
    dict set aims $corner [expr {$target - [uplevel #0 "$measure $corner"] + [pin_arrival $probe $corner]}]
  }
  lassign $aims first first_aim
  set pin $root_pin
  while {$first_aim - [pin_arrival $probe $first] > 0.45} {
    set pin [insert_delay $pin sg13g2_dlygate4sd2_1]/A
  }
  set misses [list {} [probe_miss $probe $aims]]
  set candidates [lmap cell $::delay_cells {list $cell}]
  set count [llength $::delay_cells]
  for {set one 0} {$one < $count} {incr one} {
    for {set two $one} {$two < $count} {incr two} {
      lappend candidates [list [lindex $::delay_cells $one] [lindex $::delay_cells $two]]
    }
  }
  lappend misses {*}[try_delays $pin $candidates $probe $aims]
  set candidates {}
  set short [lmap {cells miss} $misses {
    if {[lindex $miss 1] >= 0} continue
    list $cells [lindex $miss 0]
  }]
  foreach entry [lrange [lsort -real -index 1 $short] 0 3] {
    foreach cell $::delay_cells {
      lappend candidates [concat [lindex $entry 0] $cell]
    }
  }
  lappend misses {*}[try_delays $pin $candidates $probe $aims]
  set best {}
  set best_miss inf
  foreach {cells miss} $misses {
    if {[lindex $miss 0] < $best_miss} {
      set best $cells
      set best_miss [lindex $miss 0]
    }
  }
  insert_delays $pin $best
  set reached {}
  dict for {corner target} $targets {
    dict set reached $corner [uplevel #0 "$measure $corner"]
  }
  return $reached
}

# largest miss of the aims at the probe, and the miss at the first corner
proc probe_miss {probe aims} {
  set worst 0.0
  set first ""
  dict for {corner aim} $aims {
    set miss [expr {[pin_arrival $probe $corner] - $aim}]
    set worst [expr {max($worst, abs($miss))}]
    if {$first eq ""} {
      set first $miss
    }
  }
  return [list $worst $first]
}

# each chain of cells tried ahead of a root pin and taken out again: chain, misses at the probe
proc try_delays {pin candidates probe aims} {
  set misses {}
  foreach cells $candidates {
    set added [insert_delays $pin $cells]
    lappend misses $cells [probe_miss $probe $aims]
    remove_delays $added
  }
  return $misses
}

# a chain of cells ahead of a root pin, the first of them nearest the root
proc insert_delays {root_pin cells} {
  set added {}
  set pin $root_pin
  foreach cell $cells {
    set name [insert_delay $pin $cell]
    lappend added $name
    set pin $name/A
  }
  return $added
}

# the delay cells between a clock port and its trees come out, all but the first of each chain, so
# that the port's net keeps its pins and its extracted wire: with a new load at the end of a long
# port net the timer lost about 0.1 ns of the wire. The trees' own root pins are returned
proc strip_delays {port} {
  set removed {}
  set roots {}
  foreach pin [port_loads $port] {
    set chain {}
    while {[string match clock_delay* [get_name [get_cells -of_objects $pin]]]} {
      set cell [get_full_name [get_cells -of_objects $pin]]
      lappend chain $cell
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins $cell/X]] -filter "direction == input"]
      if {[llength $loads] != 1} {
        error "delay cell $cell drives [llength $loads] pins"
      }
      set pin [lindex $loads 0]
    }
    lappend removed {*}[lrange $chain 1 end]
    lappend roots [get_full_name $pin]
  }
  if {[llength $removed]} {
    remove_delays $removed
  }
  return $roots
}
