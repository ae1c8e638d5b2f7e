source [file dirname [info script]]/load.tcl
load_stage 9_detail_place
source $flow_dir/plan.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
source $flow_dir/clock_delay.tcl

# memories leave the register tree in two groups, each with a tree of its own built after it
# (doc/plan.rst, "Clock tree"): the eight image macros of the south arm, whose A_DIN pins the lane
# sum registers drive with no logic between, and the six table macros up the west arm
foreach kind $memory_kinds {
  set net [odb::dbNet_create $block clk_core_${kind}_sram]
  $net setSigType CLOCK
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    $pin disconnect
    $pin connect [$block findNet clk_core_[memory_kind [$inst getName]]_sram]
  }
}

# register trees, with leaves kept to the kit's fanout limit of 8. No buf_2: its delay grows more
# from the fast to the slow corner than the larger buffers', and the two revisions' trees used it in
# different numbers, so their mean arrivals could not be padded to one target at both corners
set tree_cells {sg13g2_buf_4 sg13g2_buf_8}
# wide wires on the upper half of the levels: the trunk nets route longer than their estimates round the
# macro rows, by up to 60% of their capacitance, and with the root's rule alone a whole branch of quad's
# tree came 0.37 ns later than the others (run record 023)
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $tree_cells -sink_clustering_size 8 -apply_ndr half

# the memory roots below share the port's net. The tree builder put the derivative's register root 930 um
# into the die, whose wire on the port's net made every memory tree about 50 ps later at the fast corner
# and left the image tree later than its target (run record 028). A register root more than 400 um from
# the port therefore gets a buffer beside the port that drives the long wire, and the root stays where the
# builder balanced the tree from it
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set port_loads [[[$block findBTerm clk_core] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "clk_core drives [llength $port_loads] pins after the register tree, not its root alone"
}
set register_root [[lindex $port_loads 0] getInst]
lassign [$register_root getLocation] root_x root_y
set root_distance [expr {(abs($root_x - [$port_box xMin]) + abs($root_y - [$port_box yMax])) / double($dbu)}]
puts [format "register tree root %s: %.1f um from the clock port" [$register_root getName] $root_distance]
if {$root_distance > 400} {
  set port_buffer_name [get_full_name [insert_buffer -buffer_cell sg13g2_buf_16 \
    -load_pins [get_pins [$register_root getName]/A] -buffer_name clk_core_register_root \
    -net_name clk_core_register_trunk]]
  set port_buffer [$block findInst $port_buffer_name]
  $port_buffer rename clk_core_register_root
  [[$port_buffer findITerm X] getNet] setSigType CLOCK
  $port_buffer setLocation [expr {[$port_box xMin] + round(40 * $dbu)}] [expr {[$port_box yMax] + round(20 * $dbu)}]
  $port_buffer setPlacementStatus PLACED
  puts "register tree root driven from a buffer beside the clock port"
}

# The trunks of the table and last-time trees run up the column gap and on up the corridor beside the
# west arm's macros, the one straight way north that no macro blocks, as chains of buf_16 cells every
# 420 um, to the middle of the table macros and to u_last's row, where the tree builder starts the
# rest. Built by the tree builder from the port, these trees crossed the south arm's macro rows: their
# wires routed round them, and the trees came out up to 0.15 ns later at the fast corner than
# estimated (run record 023). The heights are the plan's (flow/plan.tcl)
proc memory_trunk {root kind} {
  set ys [dict get $::memory_trunks $kind]
  if {![llength $ys]} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round(($::image_west_x + $::macro_width + $::image_east_x) / 2.0 * $dbu)}]
  set net [odb::dbNet_create $block clk_core_${kind}_sram_trunk_0]
  $net setSigType CLOCK
  [$root findITerm X] disconnect
  [$root findITerm X] connect $net
  set step 0
  foreach y $ys {
    incr step
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_core_${kind}_sram_repeater_$step]
    [$cell findITerm A] connect $net
    if {$step == [llength $ys]} {
      set net [$block findNet clk_core_${kind}_sram]
    } else {
      set net [odb::dbNet_create $block clk_core_${kind}_sram_trunk_$step]
      $net setSigType CLOCK
    }
    [$cell findITerm X] connect $net
    $cell setLocation $x [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
  }
}

# memory trees, each from a root of its own beside the clock port, with wide wires on every level and a
# buffer at least every 300 um (image) or 600 um (table). Built like the register trees, one tree of
# all 14 memories routed its trunk nets up to 1.9 times their estimated length around the macro
# columns and came out 0.14 ns later at the fast corner than estimated. With a buffer every 300 um
# the image tree's global route stayed within 25 ps of its estimate; the table tree, which runs
# 2.7 mm up the west arm, became a chain of 14 buffers (2.05 ns at the slow corner) at 300 um, and
# at 600 um came within 0.10 ns of its estimate in global route (run record 023)
set port_net [[$block findBTerm clk_core] getNet]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set memory_roots {}
foreach kind $memory_kinds offset {0 -20 20} {
  set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_core_${kind}_sram_root]
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect [$block findNet clk_core_${kind}_sram]
  $root setLocation [expr {[$port_box xMin] + round($offset * $dbu)}] [expr {[$port_box yMax] + round(20 * $dbu)}]
  $root setPlacementStatus PLACED
  lappend memory_roots clk_core_${kind}_sram_root/A
  memory_trunk $root $kind
  clock_tree_synthesis -clk_nets clk_core_${kind}_sram -root_buf sg13g2_buf_16 -buf_list $tree_cells \
    -sink_clustering_size 8 -apply_ndr full -distance_between_buffers [dict get {image 300 table 600 last 600} $kind]
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# every tree to the insertion targets on estimates, and again on the extracted wires after routing
set register_targets [list slow $::env(INSERTION_SLOW) fast $::env(INSERTION_FAST)]
set core_root [tree_root clk_core $memory_roots]
delay_tree $core_root {mean_clock_arrival clk_core} $register_targets
# the latest memory of each group to its lead, at the fast corner where the lead covers the hold of the
# macros' inputs and at the slow one for the table macros' reads (doc/plan.rst, "Clock tree"). Padding
# scales between the corners much as the trees do, so the other corner's lead follows. Here each is set
# ahead by what routing adds (about 50 ps fast, 100 ps slow), since the repair after routing can only
# add delay to reach the lead
foreach kind $memory_kinds {
  lassign [memory_lead $kind] corner lead
  set allowance [dict get {fast 0.05 slow 0.10} $corner]
  set insertion [dict get [list fast $::env(INSERTION_FAST) slow $::env(INSERTION_SLOW)] $corner]
  delay_tree clk_core_${kind}_sram_root/A [list memory_latest $kind] [list $corner [expr {$insertion - $lead - $allowance}]]
}
delay_tree [tree_root clk_bus ""] {mean_clock_arrival clk_bus} $register_targets
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "clock latency %s: clk_core %.3f, clk_bus %.3f, image memories %.3f, table memories %.3f, u_last %.3f ns (latest)" \
    $corner [mean_clock_arrival clk_core $corner] [mean_clock_arrival clk_bus $corner] \
    [memory_latest image $corner] [memory_latest table $corner] [memory_latest last $corner]]
}

# chains again by clock arrival, in steps of 25 ps at the fast corner
set scan_order_step 0.025
source $flow_dir/scan_order.tcl

detailed_placement

# port budgets now count from the registers' mean clock arrival, so the constraints are read again
read_constraints
set_propagated_clock [all_clocks]

# the test controls are left free for the repair, so that the shift paths are repaired along with
# the functional ones. Hold is repaired only after routing: repaired here on estimates, it padded ends
# that the routed layout did not need, 145 of the base's 236 hold cells and 212 of quad's 432 (run
# record 023)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect

save_stage 10_cts
