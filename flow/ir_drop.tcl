source [file dirname [info script]]/load.tcl
load_stage $::env(REPORT_STAGE)
source $flow_dir/plan.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

# an estimate until the workload gives the activity: every net toggles in a fifth of the cycles
set_power_activity -global -activity 0.2
report_power -corner slow

# the chip feeds each TopMetal1 strap where its TopMetal2 straps cross, 100 um apart
set block [ord::get_db_block]
set supply [dict create VDD 1.08 VSS 0.0]
dict for {net volts} $supply {
  set sources [open $layout_dir/$::env(REPORT_STAGE)_$net.sources w]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y [expr {ceil([$box yMin] / (100.0 * $dbu)) * 100.0}]} {$y <= [$box yMax] / double($dbu)} {set y [expr {$y + 100.0}]} {
        puts $sources "$x,$y,3.0,$volts"
      }
    }
  }
  close $sources
  analyze_power_grid -net $net -corner slow -vsrc $layout_dir/$::env(REPORT_STAGE)_$net.sources
}
