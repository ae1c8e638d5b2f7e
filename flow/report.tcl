source [file dirname [info script]]/load.tcl
load_stage $::env(REPORT_STAGE)
source $flow_dir/plan.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
if {[info exists ::env(REPORT_ESTIMATE)] && $::env(REPORT_ESTIMATE) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_design_area

# worst and total slack by capture clock, setup at the slow corner and hold at the fast
foreach clock {clk_core clk_bus} {
  foreach {corner delay} {slow max fast min} {
    set worst [find_timing_paths -path_delay $delay -corner $corner -path_group $clock -group_path_count 1]
    set failing [find_timing_paths -path_delay $delay -corner $corner -path_group $clock \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "timing %-8s %-4s %s: worst %.3f ns, total %.3f ns over %d endpoints" $clock $corner $delay \
      [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "nan"}] $total [llength $failing]]
  }
}

foreach clock {clk_core clk_bus} {
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count 3 -fields {fanout capacitance slew} -digits 3
}
