# the loads that a net reaches through buffers, as instance terminals
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[buffered_loads $out]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# the scan data pin that a net leads to and the net that holds it, or empty at the chain's end
proc next_link {net} {
  set found {}
  foreach iterm [buffered_loads $net] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    }
  }
  if {[llength $found] > 1} {
    error "scan order: [$net getName] leads to [llength $found] scan inputs"
  }
  if {![llength $found]} {
    return {}
  }
  return [list [lindex $found 0] [[lindex $found 0] getNet]]
}

set block [ord::get_db_block]
set chain 0
set moved 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  # the chain as stitched: each register and the net that fed its scan input
  set flops {}
  set slots {}
  set net [$scan_in getNet]
  while {[llength [set link [next_link $net]]]} {
    lassign $link scd slot
    set flop [$scd getInst]
    lappend flops $flop
    lappend slots $slot
    set net [[$flop findITerm Q] getNet]
    if {[llength $flops] > 100000} {
      error "scan order: chain $chain does not end"
    }
  }
  if {[llength $flops] < 2} {
    error "scan order: chain $chain has [llength $flops] registers"
  }

  # shift hold is easiest where each register is clocked no earlier than the one after it, so
  # the chain runs from late leaves of the tree to early ones. Leaves within one step of
  # arrival keep their place order, which keeps the wires short; the last register stays,
  # since it was chosen to end the chain
  set keys {}
  set leaf_arrivals [dict create]
  set position 0
  foreach flop [lrange $flops 0 end-1] {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend leaf_arrivals $leaf [pin_arrival [$flop getName]/CLK fast]
    lappend keys [list $leaf $position $flop]
    incr position
  }
  set ordered {}
  foreach entry $keys {
    lassign $entry leaf position flop
    set times [dict get $leaf_arrivals $leaf]
    set step [expr {int(floor([tcl::mathop::+ {*}$times] / [llength $times] / $scan_order_step))}]
    lappend ordered [list $step $position $flop]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -decreasing -index 0 $ordered]
  set order [concat [lmap entry $ordered {lindex $entry 2}] [list [lindex $flops end]]]

  # each register takes the scan input slot of the one before it in the new order, so every
  # net keeps its load count and no buffer is left without a load
  set slot_after [dict create]
  dict set slot_after "" [lindex $slots 0]
  for {set i 0} {$i < [llength $flops] - 1} {incr i} {
    dict set slot_after [[lindex $flops $i] getName] [lindex $slots [expr {$i + 1}]]
  }
  set previous ""
  foreach flop $order {
    set scd [$flop findITerm SCD]
    set slot [dict get $slot_after $previous]
    if {[$scd getNet] ne $slot} {
      $scd disconnect
      $scd connect $slot
      incr moved
    }
    set previous [$flop getName]
  }
  puts "scan order chain $chain: [llength $order] registers, [llength [lsort -unique [lmap entry $ordered {lindex $entry 0}]]] arrival steps"
  incr chain
}
puts "scan order: $chain chains, $moved scan inputs moved"
