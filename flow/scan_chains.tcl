source [file dirname [info script]]/load.tcl
load_stage 7_global_place

set chain_count 8
set band_height 37.8
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# scan registers by clock, so that no chain crosses from one clock to the other
set scan_registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    lappend scan_registers [$inst getName]
  }
}
foreach clock [all_clocks] {
  set names [lmap cell [all_registers -clock [get_name $clock] -cells] {[sta::sta_to_db_inst $cell] getName}]
  foreach name $names {
    if {[info exists clock_of($name)]} {
      error "register $name is clocked by both $clock_of($name) and [get_name $clock]"
    }
    set clock_of($name) [get_name $clock]
  }
}
foreach name $scan_registers {
  if {![info exists clock_of($name)]} {
    error "scan register $name has no clock"
  }
  lappend members($clock_of($name)) $name
}

# chains are shared out by register count, one at least for each clock
set total [llength $scan_registers]
set domains [lsort [array names members]]
foreach clock $domains {
  set share [expr {max(1, round(double($chain_count) * [llength $members($clock)] / $total))}]
  set chains_of($clock) $share
}
set largest [lindex [lsort -command {apply {{a b} {expr {[llength $::members($b)] - [llength $::members($a)]}}}} $domains] 0]
set assigned 0
foreach clock $domains {
  incr assigned $chains_of($clock)
}
incr chains_of($largest) [expr {$chain_count - $assigned}]

# a register fed straight from an input port may be a synchronizer's first stage, and one
# that drives a port would put two ports on a net, so neither may end a chain
proc source_is_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
proc may_end_chain {inst} {
  if {[source_is_port [$inst findITerm D]]} {
    return 0
  }
  set q [[$inst findITerm Q] getNet]
  return [expr {$q eq "NULL" || [llength [$q getBTerms]] == 0}]
}

# the source held each scan output low through a tie cell, which repair may have buffered;
# once the chain drives the port that cone has no load left and is removed
proc remove_unloaded {net port} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set next "NULL"
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set next [[$driver findITerm A] getNet]
      } elseif {![string match sg13g2_tie* $master]} {
        error "$port was driven by $master [$driver getName], not by a tie cell"
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc bterm_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# order along bands of rows, alternating in x, then cut into chains of equal length
set chain 0
foreach clock $domains {
  set order {}
  foreach name $members($clock) {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend order [list $band $key $name]
  }
  set order [lsort -integer -index 1 $order]
  set order [lsort -integer -index 0 $order]
  set count [llength $order]
  set per_chain [expr {double($count) / $chains_of($clock)}]
  for {set c 0} {$c < $chains_of($clock)} {incr c} {
    set first [expr {round($c * $per_chain)}]
    set last [expr {round(($c + 1) * $per_chain) - 1}]
    set flops [lmap entry [lrange $order $first $last] {$block findInst [lindex $entry 2]}]
    set end [expr {[llength $flops] - 1}]
    while {$end >= 0 && ![may_end_chain [lindex $flops $end]]} {
      incr end -1
    }
    if {$end < 0} {
      error "chain $chain has no register that may end it"
    }
    set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

    set scan_in [bterm_net "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach flop $flops {
      set scd [$flop findITerm SCD]
      $scd disconnect
      $scd connect $net
      set q [$flop findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
        $q connect $net
      }
    }

    set scan_out [bterm_net "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_unloaded $old "scan_out\[$chain\]"
    puts "scan chain $chain: clock $clock, [llength $flops] registers"
    incr chain
  }
}

save_stage 8_scan_chains
