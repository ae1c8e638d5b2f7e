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

# latest arrival among a list of clock pins, midway between early and late, at one corner
proc latest_pin_arrival {pins corner} {
  set latest ""
  foreach pin $pins {
    set time [pin_arrival $pin $corner]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  if {$latest eq ""} {
    error "no clock pins to measure"
  }
  return $latest
}

# the memories fall in three groups with a clock tree each (doc/plan.rst, "Clock tree"): the image
# macros and u_last, whose A_DIN pins registers drive with no logic between, and the other table macros
set memory_kinds {image table last}

proc memory_kind {name} {
  if {[string match u_image* $name]} {
    return image
  }
  return [expr {[string match u_last* $name] ? "last" : "table"}]
}

# the corner at which a group's latest macro is padded to its lead over the registers' mean arrival,
# and that lead: the fast corner where the lead covers the hold of A_DIN, the slow one where it serves
# the read paths
proc memory_lead {kind} {
  return [dict get [list image [list fast $::env(IMAGE_LEAD_FAST)] last [list fast $::env(LAST_LEAD_FAST)] \
    table [list slow $::env(TABLE_LEAD_SLOW)]] $kind]
}

# clock pins of the memories, of one group or of all
proc memory_clock_pins {{kind ""}} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ($kind eq "" || [memory_kind [$inst getName]] eq $kind)} {
      lappend pins [$inst getName]/A_CLK
    }
  }
  if {![llength $pins]} {
    error "no memory of group '$kind'"
  }
  return $pins
}

proc memory_latest {kind corner} {
  return [latest_pin_arrival [memory_clock_pins $kind] $corner]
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

# the root pin of a tree: the one load of the clock port's net that is not among the excluded pins
proc tree_root {port exclude} {
  set roots {}
  foreach pin [port_loads $port] {
    if {[get_full_name $pin] ni $exclude} {
      lappend roots [get_full_name $pin]
    }
  }
  if {[llength $roots] != 1} {
    error "$port drives [llength $roots] trees besides $exclude"
  }
  return [lindex $roots 0]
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
  set before {}
  dict for {corner target} $targets {
    set measured [uplevel #0 "$measure $corner"]
    lappend before [format "%s %.3f (target %.3f)" $corner $measured $target]
    dict set aims $corner [expr {$target - $measured + [pin_arrival $probe $corner]}]
  }
  puts "delay tree $root_pin before its delay cells: [join $before {, }]"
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

# the data ports whose budgets count from the registers' mean clock arrival; clocks, resets, scan and
# test ports have bounds of their own
proc data_ports {} {
  set inputs [get_ports {link*_valid link*_data* pos_* drain_tready axil_awvalid axil_awaddr* axil_wvalid \
    axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
  set outputs [get_ports {link*_ready drain_tvalid drain_tdata* drain_tlast drain_tuser* axil_awready axil_wready \
    axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "the data ports were not found"
  }
  return [list $inputs $outputs]
}

# the edge-triggered registers that take or drive a data port: those that a path from an input port
# ends at, and those that a path to an output port starts from, in the mode that the constraints set.
# Returns {cell {clock clock_pin way}}, way being in, out or in+out
proc port_registers {} {
  set clock_of [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] in $::sram_masters} {
        continue
      }
      dict set clock_of [get_full_name $cell] [list $name [get_full_name $pin]]
    }
  }
  lassign [data_ports] inputs outputs
  set ways [dict create]
  foreach {way pins} [list in [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
      out [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]] {
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $clock_of $cell]} {
        dict set ways $cell $way 1
      }
    }
  }
  if {[dict size $ways] == 0} {
    error "no register takes or drives a data port"
  }
  set found [dict create]
  dict for {cell seen} $ways {
    dict set found $cell [list {*}[dict get $clock_of $cell] [join [lsort [dict keys $seen]] +]]
  }
  return $found
}

# the pin ahead of which a register's clock can be delayed alone with its group: the clock pin of the
# nearest clock gate up the tree, or where the register is behind no gate, the input of its leaf buffer
proc clock_group_root {clock_pin} {
  set pin $clock_pin
  set leaf ""
  for {set level 0} {$level < 20} {incr level} {
    set drivers [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      break
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $cell ref_name]
    if {$master eq "sg13g2_slgcp_1"} {
      return [get_full_name $cell]/CLK
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      error "clock group: [get_full_name $cell] ($master) drives the clock of $clock_pin"
    }
    if {$leaf eq ""} {
      set leaf [get_full_name $cell]/A
    }
    set pin [get_full_name $cell]/A
  }
  if {$leaf eq ""} {
    error "clock group: no buffer drives $clock_pin"
  }
  return $leaf
}

# mean arrival of a group of clock pins named by a global key, for delay_tree's measure
proc group_arrival {key corner} {
  set sum 0.0
  foreach pin $::group_pins($key) {
    set sum [expr {$sum + [pin_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $::group_pins($key)]}]
}

# connects a clock pin to the input net of the buffer that drives it, one level up the tree, where that
# net drives fewer than 8 pins, its driver stands within 250 um of the pin's cell, so that the new
# wire adds at most about 50 fF to it, and the buffer keeps other loads; returns what was done. At
# 150 um the base's link 0 group behind a leaf 199 um from that driver stayed 0.16 ns late
proc lift_clock_pin {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  set driver ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } else {
      incr loads
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return "kept: no tree buffer drives it"
  }
  if {$loads < 2} {
    return "kept: its buffer [[$driver getInst] getName] drives nothing else"
  }
  set upper [[[$driver getInst] findITerm A] getNet]
  if {$upper eq "NULL" || [llength [$upper getBTerms]]} {
    return "kept: [[$driver getInst] getName] is driven from the clock port"
  }
  set upper_driver ""
  foreach other [$upper getITerms] {
    if {[$other isOutputSignal]} {
      set upper_driver [$other getInst]
    }
  }
  if {$upper_driver eq "" || ![string match sg13g2_buf_* [[$upper_driver getMaster] getName]]} {
    return "kept: [$upper getName] is not driven by a tree buffer"
  }
  if {[llength [$upper getITerms]] - 1 >= 8} {
    return "kept: [$upper getName] drives [expr {[llength [$upper getITerms]] - 1}] pins"
  }
  lassign [$upper_driver getLocation] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
  if {$distance > 250} {
    return [format "kept: the driver of %s stands %.0f um away" [$upper getName] $distance]
  }
  $iterm disconnect
  $iterm connect $upper
  return "lifted from [$net getName] to [$upper getName] past [[$driver getInst] getName]"
}

# the output net of a cell
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock pins of the registers below a tree cell, through buffers and clock gates
proc subtree_registers {inst} {
  set pins {}
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
        lappend pins [$load getName]/[[$iterm getMTerm] getName]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || $master eq "sg13g2_slgcp_1"} {
        lappend nets [output_net $load]
      }
    }
  }
  return $pins
}

# the tree buffers two levels below a tree's root cell, each with the registers below it
proc tree_branches {root_pin} {
  set block [ord::get_db_block]
  set root [$block findInst [string range $root_pin 0 [expr {[string last / $root_pin] - 1}]]]
  set branches {}
  foreach first [[output_net $root] getITerms] {
    if {[$first isOutputSignal] || ![string match sg13g2_buf_* [[[$first getInst] getMaster] getName]]} {
      continue
    }
    foreach second [[output_net [$first getInst]] getITerms] {
      if {[$second isOutputSignal] || ![string match sg13g2_buf_* [[[$second getInst] getMaster] getName]]} {
        continue
      }
      set pins [subtree_registers [$second getInst]]
      if {[llength $pins]} {
        lappend branches [[$second getInst] getName] $pins
      }
    }
  }
  return $branches
}
