# detailed routing, then diodes and another route while antennas remain
proc route_in_detail {stage} {
  set rounds 0
  while 1 {
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
      -output_drc $::layout_dir/${stage}_drc.rpt -verbose 1
    if {[check_antennas -report_file $::layout_dir/${stage}_antenna.rpt] == 0 || [incr rounds] > 3} {
      break
    }
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    global_connect
  }
}
