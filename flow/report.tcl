source [file dirname [info script]]/load.tcl
load_stage $::env(REPORT_STAGE) 0
source $flow_dir/plan.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
set stage $::env(REPORT_STAGE)
set estimate [expr {[info exists ::env(REPORT_ESTIMATE)] ? $::env(REPORT_ESTIMATE) : "placement"}]
if {$estimate eq "extraction"} {
  # sign-off extracts the slow corner with the rules' capacitance 12% up and the fast one 12% down
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $layout_dir/$stage.spef
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 $flow_dir/scale_spef.py $layout_dir/$stage.spef $factor $layout_dir/${stage}_$corner.spef
    read_spef -corner $corner $layout_dir/${stage}_$corner.spef
  }
} elseif {$estimate eq "extracted"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/${stage}_$corner.spef
  }
} else {
  estimate_parasitics -$estimate
}
read_timed_constraints

report_design_area

# worst and total slack by capture clock, setup at the slow corner and hold at the fast. A latch that
# borrows has a setup slack of zero by construction, so latch data pins are reported apart
proc latch_data_pin {pin} {
  return [string match {sg13g2_dl[hl]*} [get_property [get_cells -of_objects $pin] ref_name]]
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
  foreach {corner delay} {slow max fast min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -path_group $clock -group_path_count 1000 \
      -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[latch_data_pin $pin]} {
        puts [format "timing latch %s %-4s %s: slack %.3f ns" [get_full_name $pin] $corner $delay [get_property $path slack]]
      } elseif {$worst eq {}} {
        set worst $path
      }
    }
    set failing [find_timing_paths -path_delay $delay -corner $corner -path_group $clock \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max -1e-6]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "timing %-8s %-4s %s: worst %.3f ns, total %.3f ns over %d endpoints" $clock $corner $delay \
      [expr {$worst ne {} ? [get_property $worst slack] : "nan"}] $total [llength $failing]]
  }
}

# worst slack of every endpoint, for a comparison with sign-off's timing of the same layout
if {[info exists ::env(REPORT_ENDPOINTS)]} {
  set file [open $::env(REPORT_ENDPOINTS) w]
  foreach {corner delay} {slow max fast min} {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
      puts $file [join [list $corner $delay [get_full_name [get_property $path endpoint]] [get_property $path slack]] \t]
    }
  }
  close $file
}

foreach clock $clocks {
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count 20 -endpoint_path_count 1 -format end
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count 3 -fields {fanout capacitance slew} -digits 3
}
