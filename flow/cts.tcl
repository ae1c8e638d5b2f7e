source [file dirname [info script]]/load.tcl
load_stage 9_detail_place
source $flow_dir/plan.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# memories leave the register tree: their clock pins get a tree of their own, built after it
set memory_clock [odb::dbNet_create $block clk_core_sram]
$memory_clock setSigType CLOCK
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    $pin disconnect
    $pin connect $memory_clock
  }
}

# register trees, with leaves kept to the kit's fanout limit of 8. No buf_2: its delay grows more
# from the fast to the slow corner than the larger buffers', and the two revisions' trees used it in
# different numbers, so their mean arrivals could not be padded to one target at both corners
set tree_cells {sg13g2_buf_4 sg13g2_buf_8}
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

source $flow_dir/clock_delay.tcl
set memories [memory_clock_pins]

# every tree to the insertion targets on estimates, and again on the extracted wires after routing
set register_targets [list slow $::env(INSERTION_SLOW) fast $::env(INSERTION_FAST)]
set core_root [tree_root clk_core clk_core_sram_root/A]
delay_tree $core_root {mean_clock_arrival clk_core} $register_targets
delay_tree clk_core_sram_root/A {mean_pin_arrival $memories} [list slow [expr {$::env(INSERTION_SLOW) - $::env(MEMORY_LEAD)}]]
delay_tree [tree_root clk_bus ""] {mean_clock_arrival clk_bus} $register_targets
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "clock latency %s: clk_core %.3f, clk_bus %.3f, memories %.3f ns" $corner \
    [mean_clock_arrival clk_core $corner] [mean_clock_arrival clk_bus $corner] [mean_pin_arrival $memories $corner]]
}

# chains again by clock arrival, in steps of 25 ps at the fast corner
set scan_order_step 0.025
source $flow_dir/scan_order.tcl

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
repair_timing -hold -hold_margin 0.05 {*}$::hold_repair_options
detailed_placement
check_placement
global_connect

save_stage 10_cts
