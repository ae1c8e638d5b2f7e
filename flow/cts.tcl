source [file dirname [info script]]/load.tcl
load_stage 9_detail_place
source $flow_dir/plan.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# memories leave the register tree: their clock pins get a tree of their own, built after it
set memory_clock [odb::dbNet_create $block clk_core_sram]
$memory_clock setSigType CLOCK
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    $pin disconnect
    $pin connect $memory_clock
    lappend memories [$inst getName]/A_CLK
  }
}

# register trees, with leaves kept to the kit's fanout limit of 8
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $tree_cells -sink_clustering_size 8 -apply_ndr root_only

# memory tree, from a root of its own beside the clock port
set port_net [[$block findBTerm clk_core] getNet]
set memory_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_core_sram_root]
[$memory_root findITerm A] connect $port_net
[$memory_root findITerm X] connect $memory_clock
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
$memory_root setLocation [$port_box xMin] [expr {[$port_box yMax] + round(20 * $dbu)}]
$memory_root setPlacementStatus PLACED
clock_tree_synthesis -clk_nets clk_core_sram -root_buf sg13g2_buf_16 -buf_list $tree_cells -sink_clustering_size 8 \
  -apply_ndr root_only

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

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

# delay cells go in ahead of a tree's root until its mean arrival reaches the target at the
# slow corner; the largest cell that does not overshoot is taken each time
proc delay_tree {root_pin measure target} {
  foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
    while 1 {
      set before [uplevel #0 $measure]
      if {$before >= $target - 0.05} {
        return $before
      }
      set inserted [insert_buffer -buffer_cell $cell -load_pins [get_pins $root_pin] \
        -buffer_name clock_delay -net_name clock_delay]
      estimate_parasitics -placement
      if {[uplevel #0 $measure] > $target + 0.05} {
        remove_buffers [list [get_full_name $inserted]]
        estimate_parasitics -placement
        break
      }
    }
  }
  return [uplevel #0 $measure]
}

# the root pin of a tree: the one load of the clock port's net that belongs to it
proc tree_root {port exclude} {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] {
    if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne $exclude} {
      return [get_full_name $pin]
    }
  }
  error "no tree below $port"
}

# memory clocks run 1.1 ns ahead of the registers: the read path gains that much, and the
# hold of A_DIN and A_BM (1.05 ns at the slow corner) is covered by it; whichever tree is
# early gets the delay
set memory_lead 1.1
set core_latency [mean_clock_arrival clk_core slow]
set memory_latency [mean_pin_arrival $memories slow]
if {$memory_latency > $core_latency - $memory_lead} {
  set core_latency [delay_tree [tree_root clk_core clk_core_sram_root/A] {mean_clock_arrival clk_core slow} \
    [expr {$memory_latency + $memory_lead}]]
} else {
  set memory_latency [delay_tree clk_core_sram_root/A {mean_pin_arrival $memories slow} \
    [expr {$core_latency - $memory_lead}]]
}

# the bus tree is small, so delay at its root brings it level with the core registers
set bus_latency [delay_tree [tree_root clk_bus ""] {mean_clock_arrival clk_bus slow} $core_latency]

foreach corner {slow fast} {
  puts [format "clock latency %s: clk_core %.3f, clk_bus %.3f, memories %.3f ns" $corner \
    [mean_clock_arrival clk_core $corner] [mean_clock_arrival clk_bus $corner] [mean_pin_arrival $memories $corner]]
}
detailed_placement

# port budgets now count from the registers' mean clock arrival, so the constraints are read again
read_constraints
set_propagated_clock [all_clocks]

# the test controls are left free for the repairs, so that the shift paths into the scan
# inputs get their hold repaired along with the functional paths
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
global_connect

save_stage 10_cts
