source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/parasitics.tcl

set views $::env(HANDOFF_DIR)
set block_name $::env(HANDOFF_BLOCK)
set corner $::env(HANDOFF_CORNER)

read_physical_views
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty [sram_view $master lib [join [lrange [split $corner _] 0 1] _]]
}
read_verilog $views/$block_name.v
link_design $block_name

# the port budgets count from the registers' mean clock arrival, as the block's constraints measure it
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $views/${block_name}_$corner.spef

# a figure from parasitics that miss nets would be wrong
lassign [parasitic_misses] missing partial
if {[llength $missing] || [llength $partial]} {
  error "parasitics of $corner do not cover the netlist: [llength $missing] drivers without them, such as [lrange $missing 0 2], [llength $partial] in part"
}

set file [open $::env(ARRIVAL_FILE) w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set arrival [mean_clock_arrival $clock]
  puts [format "clock arrival %s %s: %.4f ns" $corner $clock $arrival]
  puts $file [format "%s %.4f" $clock $arrival]
}
close $file
