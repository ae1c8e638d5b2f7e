source [file dirname [info script]]/load.tcl

# the routed database of the revision, changed in its metal layers alone and written to a folder of its own
read_db $::env(ECO_BASE)/final.odb
source $flow_dir/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set max_fanout 8

proc fail {message} {
  error "metal eco: $message"
}

# database names escape the brackets of bus bits, the netlist does not
proc find_object {kind name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return "NULL"
}

# state of the database
proc instance_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}

proc pin_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set state [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    dict set state [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $state
}

# a wire is compared by its length and its count of entries and shapes; the supply nets by their shapes
proc wire_state {} {
  set state [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      set shapes {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [$box getTechLayer]
          lappend shapes [list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set state [$net getName] [list special [llength $shapes] [lsort $shapes]]
    } else {
      set wire [$net getWire]
      dict set state [$net getName] [expr {$wire eq "NULL" ? "" : [list [$wire getLength] [$wire length] [$wire count]]}]
    }
  }
  return $state
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc pin_point {iterm_or_bterm} {
  if {[string match *dbBTerm* $iterm_or_bterm]} {
    set box [[lindex [$iterm_or_bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  return [center [$iterm_or_bterm getInst]]
}

# the change: new gates and flops by function and nets, and reconnections of existing pins
set changes {}
set cluster_of [dict create]
set new_nets {}
set file [open $::env(ECO_GATES)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set kind [lindex $words 0]
  switch -- $kind {
    gate - flop {
      if {[llength $words] < 4} {
        fail "line $number: $kind needs a name, a function or clock, and its pins"
      }
      if {[lsearch -exact -index 1 $changes [lindex $words 1]] >= 0} {
        fail "line $number: a cell named [lindex $words 1] is given already"
      }
      set pins [dict create]
      foreach word [lrange $words 3 end] {
        if {![regexp {^([A-Za-z_0-9]+)=(\S+)$} $word -> pin net]} {
          fail "line $number: '$word' is not PIN=NET"
        }
        dict set pins $pin $net
      }
      # a function may name the cluster whose spare it takes (FUNCTION@NN), for a repeater of a long new net
      if {![regexp {^([A-Za-z_0-9]+)(@([0-9]+))?$} [lindex $words 2] -> function - cluster]} {
        fail "line $number: '[lindex $words 2]' is not FUNCTION or FUNCTION@CLUSTER"
      }
      if {$cluster ne ""} {
        dict set cluster_of [lindex $words 1] [scan $cluster %d]
      }
      lappend changes [list $kind [lindex $words 1] $function $pins $number]
    }
    connect {
      if {[llength $words] != 3 || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> inst pin]} {
        fail "line $number: connect needs INSTANCE/PIN and a net"
      }
      lappend changes [list connect $inst $pin [lindex $words 2] $number]
    }
    default {
      fail "line $number: unknown entry '$kind'"
    }
  }
}
close $file
if {![llength $changes]} {
  fail "$::env(ECO_GATES) holds no change"
}

# output pins of the new cells name new nets
set free_output_pins {Q Y X L_HI L_LO}
foreach change $changes {
  lassign $change kind name function pins number
  if {$kind eq "connect"} {
    continue
  }
  dict for {pin net} $pins {
    if {$pin in $free_output_pins} {
      if {[find_object Net $net] ne "NULL" || [dict exists $new_nets $net]} {
        fail "line $number: output net $net exists already"
      }
      dict set new_nets $net $name
    }
  }
}

# a net is named as such, or as INSTANCE/PIN for the net on an existing pin; both are found before any edit.
# An input given as 0 or 1 takes a tie net of the cluster of the spare that it belongs to
proc resolve_net {reference number} {
  if {$reference in {0 1}} {
    return [list const $reference]
  }
  if {[dict exists $::new_nets $reference]} {
    return [list new $reference]
  }
  set net [find_object Net $reference]
  if {$net ne "NULL"} {
    return [list old $net]
  }
  if {[regexp {^(.+)/([^/]+)$} $reference -> inst_name pin]} {
    set inst [find_object Inst $inst_name]
    if {$inst eq "NULL"} {
      fail "line $number: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "line $number: no connected pin $reference"
    }
    return [list old [$iterm getNet]]
  }
  fail "line $number: no net $reference"
}

set resolved {}
foreach change $changes {
  lassign $change kind name function pins number
  if {$kind eq "connect"} {
    set inst [find_object Inst $name]
    if {$inst eq "NULL" || [$inst findITerm $function] eq "NULL"} {
      fail "line $number: no pin $name/$function"
    }
    lappend resolved [list connect [$inst findITerm $function] [resolve_net $pins $number] $number]
  } else {
    set nets [dict create]
    dict for {pin net} $pins {
      if {$pin ni $free_output_pins} {
        dict set nets $pin [resolve_net $net $number]
      }
    }
    lappend resolved [list $kind $name $function $pins $nets $number]
  }
}

# spare tie nets are found by their driver, a tie cell of a cluster
set tie_masters {sg13g2_tielo sg13g2_tiehi}
proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::tie_masters
        && [string match spare_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# free spares: every signal input on a tie net, every output open
set spare_pattern {^spare_([0-9]+)_(.+)_([0-9]+)$}
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![is_tie_net $net]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  if {[regexp $spare_pattern [$inst getName]] && [[$inst getMaster] getName] ni $tie_masters && [spare_is_free $inst]} {
    lappend spares $inst
  }
}
puts "metal eco: [llength $spares] free spares in $::env(ECO_BASE)/final.odb"

# masters that can take a function: the function's own cell in any drive, or a named master
proc spare_fits {inst kind function {name ""}} {
  set master [[$inst getMaster] getName]
  if {$name ne "" && [dict exists $::cluster_of $name]} {
    regexp $::spare_pattern [$inst getName] -> cluster
    if {[scan $cluster %d] != [dict get $::cluster_of $name]} {
      return 0
    }
  }
  if {$kind eq "flop"} {
    return [expr {[regexp {^sg13g2_sdfrbpq_[0-9]+$} $master] && [$::block findBTerm $function] ne "NULL"}]
  }
  return [expr {$master eq $function || [regexp "^sg13g2_${function}_\[0-9\]+\$" $master]}]
}

# known points of a change: the drivers of its input nets, the pins that its outputs are connected to,
# and the spares already taken by the cells that it connects to
proc change_points {index} {
  lassign [lindex $::resolved $index] kind name function pins nets number
  set points {}
  dict for {pin entry} $nets {
    lassign $entry age net
    if {$age eq "old"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [pin_point $iterm]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend points [pin_point $bterm]
      }
    } elseif {$age eq "new" && [dict exists $::taken [dict get $::new_nets $net]]} {
      lappend points [center [dict get $::taken [dict get $::new_nets $net]]]
    }
  }
  dict for {pin net} $pins {
    if {[dict exists $nets $pin]} {
      continue
    }
    foreach other $::resolved {
      if {[lindex $other 0] eq "connect"} {
        if {[lindex $other 2] eq [list new $net]} {
          lappend points [center [[lindex $other 1] getInst]]
        }
      } elseif {[lindex $other 1] ne $name && [dict exists $::taken [lindex $other 1]]} {
        dict for {other_pin other_net} [lindex $other 4] {
          if {$other_net eq [list new $net]} {
            lappend points [center [dict get $::taken [lindex $other 1]]]
          }
        }
      }
    }
  }
  return $points
}

proc centroid {name} {
  set points [change_points [lsearch -exact -index 1 $::resolved $name]]
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  return [list $x $y]
}
proc distance {name} {
  lassign [centroid $name] x y
  lassign [center [dict get $::taken $name]] spare_x spare_y
  return [expr {hypot($spare_x - $x, $spare_y - $y)}]
}
proc total_distance {} {
  set total 0.0
  foreach name [dict keys $::taken] {
    set total [expr {$total + [distance $name]}]
  }
  return $total
}
proc fits_change {inst name} {
  set change [lindex $::resolved [lsearch -exact -index 1 $::resolved $name]]
  return [spare_fits $inst [lindex $change 0] [lindex $change 2] $name]
}

# each new cell takes the free spare of its function nearest the centroid of its known points; the cell
# with the most known points goes first, so that cells fed only by other new cells follow them
set taken [dict create]
set cells [lsearch -all -inline -not -index 0 $resolved connect]
while {[dict size $taken] < [llength $cells]} {
  set best ""
  set best_count -1
  foreach change $cells {
    set name [lindex $change 1]
    if {[dict exists $taken $name]} {
      continue
    }
    set points [change_points [lsearch -exact -index 1 $resolved $name]]
    if {[llength $points] > $best_count} {
      set best $change
      set best_count [llength $points]
    }
  }
  lassign $best kind name function pins nets number
  if {!$best_count} {
    fail "line $number: $name connects to no placed pin"
  }
  lassign [centroid $name] x y
  set nearest ""
  foreach inst $spares {
    if {[lsearch -exact [dict values $taken] $inst] >= 0 || ![spare_fits $inst $kind $function $name]} {
      continue
    }
    lassign [center $inst] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    fail "line $number: no free spare for $kind $name ($function)"
  }
  dict set taken $name $nearest
}

# the first choice of one cell can take the spare that suits a later one: swap spares of one function, or
# move a cell to a free spare, while the summed distance to the centroids falls
for {set round 0} {$round < 10} {incr round} {
  set total [total_distance]
  set start $total
  set names [dict keys $taken]
  foreach first $names {
    foreach second $names {
      set first_spare [dict get $taken $first]
      set second_spare [dict get $taken $second]
      if {$first eq $second || ![fits_change $second_spare $first] || ![fits_change $first_spare $second]} {
        continue
      }
      dict set taken $first $second_spare
      dict set taken $second $first_spare
      set trial [total_distance]
      if {$trial < $total - 0.01} {
        set total $trial
      } else {
        dict set taken $first $first_spare
        dict set taken $second $second_spare
      }
    }
    lassign [centroid $first] x y
    set candidates {}
    foreach inst $spares {
      if {[lsearch -exact [dict values $taken] $inst] < 0 && [fits_change $inst $first]} {
        lassign [center $inst] spare_x spare_y
        lappend candidates [list [expr {hypot($spare_x - $x, $spare_y - $y)}] $inst]
      }
    }
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 4] {
      set old_spare [dict get $taken $first]
      dict set taken $first [lindex $candidate 1]
      set trial [total_distance]
      if {$trial < $total - 0.01} {
        set total $trial
      } else {
        dict set taken $first $old_spare
      }
    }
  }
  if {$total >= $start - 0.01} {
    break
  }
}
foreach change $cells {
  set name [lindex $change 1]
  lassign [centroid $name] x y
  puts [format "metal eco: %-20s %-10s -> %-24s %6.1f um from the centroid %.1f %.1f" $name [lindex $change 2] \
    [[dict get $taken $name] getName] [distance $name] $x $y]
}

# a spare flop's clock is tied, so a new register takes the nearest leaf net of its clock's tree that
# reaches registers alone, through buffers from the port with no clock gate between, and has room
# for one more load within the fanout limit
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
          return ""
        }
        set next [[$driver findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}
proc leaf_nets {clock} {
  set leaves {}
  foreach net [$::block getNets] {
    set driver ""
    set loads 0
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^sg13g2_sdfrbpq_} [[$inst getMaster] getName]]
            || [string match spare_* [$inst getName]]} {
          set registers_only 0
        }
      }
    }
    if {$driver eq "" || !$loads || !$registers_only || $loads >= $::max_fanout
        || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] || [ungated_root $net] ne $clock} {
      continue
    }
    lappend leaves [list $net $driver $loads]
  }
  return $leaves
}
set clock_leaves [dict create]
set leaf_of [dict create]
foreach change $cells {
  lassign $change kind name function
  if {$kind ne "flop"} {
    continue
  }
  if {![dict exists $clock_leaves $function]} {
    dict set clock_leaves $function [leaf_nets $function]
  }
  lassign [center [dict get $taken $name]] x y
  set nearest ""
  foreach leaf [dict get $clock_leaves $function] {
    lassign $leaf net driver loads
    if {[lsearch -exact [dict values $leaf_of] $net] >= 0} {
      continue
    }
    lassign [center $driver] driver_x driver_y
    set distance [expr {hypot($driver_x - $x, $driver_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    fail "no leaf net of $function with room for the clock of $name"
  }
  dict set leaf_of $name [lindex $nearest 0]
  puts [format "metal eco: %-20s clock from leaf net %s (%s, %d loads), driver %.1f um away" $name \
    [[lindex $nearest 0] getName] [[lindex $nearest 1] getName] [lindex $nearest 2] $nearest_distance]
}

# pins that the change may rewire: the taken spares' own, and the reconnected ones
set allowed_pins [dict create]
dict for {name inst} $taken {
  foreach iterm [$inst getITerms] {
    dict set allowed_pins [$inst getName]/[[$iterm getMTerm] getName] 1
  }
}
foreach change $resolved {
  if {[lindex $change 0] eq "connect"} {
    set iterm [lindex $change 1]
    dict set allowed_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
  }
}

set instances_before [instance_state]
set pins_before [pin_state]
set wires_before [wire_state]

set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental

# edits: dont-touch is lifted from a spare and its tie nets while they are rewired, and put back
foreach net [dict keys $new_nets] {
  odb::dbNet_create $block $net
}
proc net_of {entry {iterm ""}} {
  lassign $entry age net
  if {$age eq "const"} {
    return [tie_net_for $iterm [expr {$net ? "high" : "low"}]]
  }
  return [expr {$age eq "old" ? $net : [$::block findNet $net]}]
}

# a constant input keeps its own tie net where that is of the right kind, and else takes the least loaded tie
# net of that kind in the spare's cluster
proc tie_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
proc tie_net_for {iterm kind} {
  regexp $::spare_pattern [[$iterm getInst] getName] -> cluster
  set current [$iterm getNet]
  if {$current ne "NULL" && [string match "spare_${cluster}_${kind}_*" [$current getName]] && [is_tie_net $current]} {
    return $current
  }
  set best ""
  foreach net [$::block getNets] {
    if {[string match "spare_${cluster}_${kind}_*" [$net getName]] && [is_tie_net $net]
        && ($best eq "" || [tie_loads $net] < [tie_loads $best])} {
      set best $net
    }
  }
  if {$best eq ""} {
    fail "cluster $cluster has no tie $kind net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $best
}
proc rewire {iterm net} {
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set inst_flag [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach touched [list $old $net] {
    if {$touched ne "NULL"} {
      set flags($touched) [$touched isDoNotTouch]
      $touched setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach {touched flag} [array get flags] {
    $touched setDoNotTouch $flag
  }
  $inst setDoNotTouch $inst_flag
}

foreach change $resolved {
  if {[lindex $change 0] eq "connect"} {
    lassign $change kind iterm entry number
    rewire $iterm [net_of $entry]
    continue
  }
  lassign $change kind name function pins nets number
  set inst [dict get $taken $name]
  set given [dict keys $pins]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    if {$kind eq "flop" && $pin in {CLK SCD SCE}} {
      if {$pin in $given} {
        fail "line $number: $pin of a spare flop is not given: its clock is the leaf net found, and its scan pins stay tied"
      }
      if {$pin eq "CLK"} {
        rewire $iterm [dict get $leaf_of $name]
      }
      continue
    }
    if {$kind eq "flop" && $pin eq "RESET_B" && $pin ni $given} {
      continue
    }
    if {$pin ni $given} {
      fail "line $number: pin $pin of $name ([[$inst getMaster] getName]) is not given"
    }
    if {[$iterm isOutputSignal]} {
      rewire $iterm [$block findNet [dict get $pins $pin]]
    } else {
      rewire $iterm [net_of [dict get $nets $pin] $iterm]
    }
  }
  foreach pin $given {
    if {[$inst findITerm $pin] eq "NULL"} {
      fail "line $number: [[$inst getMaster] getName] has no pin $pin"
    }
  }
}

# every rewired pin must be one that the change allows, and no cell may be added, moved or swapped
set problems {}
set pins_after [pin_state]
set touched [dict create]
dict for {pin net} $pins_after {
  set old [expr {[dict exists $pins_before $pin] ? [dict get $pins_before $pin] : "(none)"}]
  if {$old ne $net} {
    if {![dict exists $allowed_pins $pin]} {
      lappend problems "pin $pin moved from $old to $net"
    }
    foreach name [list $old $net] {
      if {$name ne "" && $name ne "(none)"} {
        dict set touched $name 1
      }
    }
  }
}
if {[dict size $pins_after] != [dict size $pins_before]} {
  lappend problems "[dict size $pins_before] pins before, [dict size $pins_after] after"
}
if {[instance_state] ne $instances_before} {
  lappend problems "instances, masters or places changed"
}

# loads of each touched net within the kit's fanout limit
dict for {name flag} $touched {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set tie [is_tie_net $net]
  if {$loads > $max_fanout} {
    lappend problems "net $name drives $loads loads, over $max_fanout"
  }
  if {$loads == 0 && $tie} {
    puts "metal eco: tie net $name has no load left, its tie cell stays"
  }
}

# spares taken and left in each cluster
set left [dict create]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp $spare_pattern [$inst getName] -> cluster] && [[$inst getMaster] getName] ni $tie_masters} {
    dict incr clusters $cluster
    if {[spare_is_free $inst]} {
      dict incr left $cluster
    }
  }
}
foreach name [lsort [dict keys $taken]] {
  set inst [dict get $taken $name]
  regexp $spare_pattern [$inst getName] -> cluster
  puts [format "metal eco: taken %-20s %-24s cluster %s" $name [$inst getName] $cluster]
}
foreach cluster [lsort [dict keys $clusters]] {
  set free [expr {[dict exists $left $cluster] ? [dict get $left $cluster] : 0}]
  if {$free < [dict get $clusters $cluster]} {
    puts "metal eco: cluster $cluster keeps $free of [dict get $clusters $cluster] spares free"
  }
}
set free_total 0
dict for {cluster count} $left {
  incr free_total $count
}
puts "metal eco: [dict size $taken] spares taken, $free_total of [::tcl::mathop::+ {*}[dict values $clusters]] left"

# touched nets lose their wires and are routed again, in Metal1 to Metal5
dict for {name flag} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $layout_dir/metal_eco_route_drc.rpt -verbose 1

# the router may move a few neighbouring signal wires to make room, which changes only metal and is
# listed; the supply nets and every cell must stay as they were
set wires_after [wire_state]
set rerouted {}
dict for {name state} $wires_after {
  if {![dict exists $touched $name] && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne $state)} {
    if {[lindex $state 0] eq "special"} {
      lappend problems "supply net $name changed"
    } else {
      lappend rerouted $name
    }
  }
}
puts "metal eco: [llength $rerouted] neighbouring nets routed again: $rerouted"
if {[instance_state] ne $instances_before} {
  lappend problems "instances, masters or places changed in routing"
}

# wire of each touched net, and what it gained
set longest 0.0
set longest_net ""
dict for {name flag} $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : ""}]
  set gain [expr {$length - ($before eq "" ? 0.0 : [lindex $before 0] / double($dbu))}]
  set pins [llength [$net getITerms]]
  puts [format "metal eco: net %-32s %3d pins %8.1f um, %+8.1f um" $name $pins $length $gain]
  if {$pins > 1 && $wire eq "NULL"} {
    lappend problems "net $name has no wire"
  }
  if {[dict exists $new_nets $name] && $length > $longest} {
    set longest $length
    set longest_net $name
  }
}
puts [format "metal eco: longest new net %s, %.1f um" $longest_net $longest]

# rules and antennas of the changed layout
drt::check_drc -output_file $layout_dir/final_drc.rpt
set drc_file [open $layout_dir/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set antennas [check_antennas -report_file $layout_dir/final_antenna.rpt]
puts "metal eco: $violations DRC violations, $antennas nets with antenna violations"
if {$violations || $antennas} {
  lappend problems "$violations DRC violations and $antennas antenna violations"
}

set outputs [expr {[llength $problems] ? "failed" : "final"}]
set file [open $layout_dir/changed_nets.txt w]
puts $file [join [lsort [concat [dict keys $touched] $rerouted]] \n]
close $file
write_db $layout_dir/$outputs.odb
write_def $layout_dir/$outputs.def
write_verilog -remove_cells $fill_masters $layout_dir/$outputs.v
if {[llength $problems]} {
  fail "[join $problems {; }] (written as $outputs.odb)"
}
puts "metal eco: PASS"
