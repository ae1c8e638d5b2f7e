name,figure,value
dap_projector,bench_cycles_per_event,2
dap_projector,bench_latency_burst_6,18
dap_projector,bench_latency_full_load,107
dap_projector,bench_latency_lone_even,12
dap_projector,bench_latency_lone_odd,13
dap_projector,cell_area_um2,761130
dap_projector,core_area_um2,5.07158e+06
dap_projector,die_area_um2,5.16843e+06
dap_projector,excepted_endpoints,18
dap_projector,exceptions,10
dap_projector,hold_slack_ns,0.049971
dap_projector,max_delays_ns,25.422
dap_projector,period_ns,8.474
dap_projector,power_mw,46.6668
dap_projector,setup_slack_ns,0
dap_projector,synth_cells,24805
dap_projector,timed_endpoints,38585
dap_projector,wire_length_um,4.68225e+06
dap_projector-eco,bench_cycles_per_event,2
dap_projector-eco,cell_area_um2,752121
dap_projector-eco,core_area_um2,5.07158e+06
dap_projector-eco,die_area_um2,5.16843e+06
dap_projector-eco,excepted_endpoints,16
dap_projector-eco,exceptions,10
dap_projector-eco,hold_slack_ns,0.048308
dap_projector-eco,max_delays_ns,25.422
dap_projector-eco,period_ns,8.474
dap_projector-eco,power_mw,46.6934
dap_projector-eco,setup_slack_ns,0.996354
dap_projector-eco,synth_cells,24223
dap_projector-eco,timed_endpoints,38294
dap_projector-eco,wire_length_um,4.63872e+06
dap_projector_130,bench_cycles_per_event,2
dap_projector_130,bench_latency_burst_6,18
dap_projector_130,bench_latency_full_load,107
dap_projector_130,bench_latency_lone_even,12
dap_projector_130,bench_latency_lone_odd,13
dap_projector_130,cell_area_um2,761130
dap_projector_130,core_area_um2,5.07158e+06
dap_projector_130,die_area_um2,5.16843e+06
dap_projector_130,excepted_endpoints,18
dap_projector_130,exceptions,10
dap_projector_130,hold_slack_ns,0.049971
dap_projector_130,max_delays_ns,23.076
dap_projector_130,period_ns,7.692
dap_projector_130,power_mw,51.4096
dap_projector_130,setup_slack_ns,0
dap_projector_130,synth_cells,24805
dap_projector_130,timed_endpoints,38585
dap_projector_130,wire_length_um,4.68225e+06
dap_projector_130-eco,bench_cycles_per_event,2
dap_projector_130-eco,cell_area_um2,752121
dap_projector_130-eco,core_area_um2,5.07158e+06
dap_projector_130-eco,die_area_um2,5.16843e+06
dap_projector_130-eco,excepted_endpoints,16
dap_projector_130-eco,exceptions,10
dap_projector_130-eco,hold_slack_ns,0.048308
dap_projector_130-eco,max_delays_ns,23.076
dap_projector_130-eco,period_ns,7.692
dap_projector_130-eco,power_mw,51.4389
dap_projector_130-eco,setup_slack_ns,0.214354
dap_projector_130-eco,synth_cells,24223
dap_projector_130-eco,timed_endpoints,38294
dap_projector_130-eco,wire_length_um,4.63872e+06
dap_projector_e12,bench_cycles_per_event,2
dap_projector_e12,bench_latency_burst_6,18
dap_projector_e12,bench_latency_full_load,113
dap_projector_e12,bench_latency_lone_even,12
dap_projector_e12,bench_latency_lone_odd,13
dap_projector_e12,cell_area_um2,680033
dap_projector_e12,core_area_um2,4.20063e+06
dap_projector_e12,die_area_um2,4.28886e+06
dap_projector_e12,excepted_endpoints,18
dap_projector_e12,exceptions,10
dap_projector_e12,hold_slack_ns,0.049527
dap_projector_e12,max_delays_ns,25.422
dap_projector_e12,period_ns,8.474
dap_projector_e12,power_mw,42.6591
dap_projector_e12,setup_slack_ns,0
dap_projector_e12,synth_cells,22211
dap_projector_e12,timed_endpoints,34555
dap_projector_e12,wire_length_um,4.05502e+06
dap_projector_e12_130,bench_cycles_per_event,2
dap_projector_e12_130,bench_latency_burst_6,18
dap_projector_e12_130,bench_latency_full_load,113
dap_projector_e12_130,bench_latency_lone_even,12
dap_projector_e12_130,bench_latency_lone_odd,13
dap_projector_e12_130,cell_area_um2,680033
dap_projector_e12_130,core_area_um2,4.20063e+06
dap_projector_e12_130,die_area_um2,4.28886e+06
dap_projector_e12_130,excepted_endpoints,18
dap_projector_e12_130,exceptions,10
dap_projector_e12_130,hold_slack_ns,0.049527
dap_projector_e12_130,max_delays_ns,23.076
dap_projector_e12_130,period_ns,7.692
dap_projector_e12_130,power_mw,46.9947
dap_projector_e12_130,setup_slack_ns,0
dap_projector_e12_130,synth_cells,22211
dap_projector_e12_130,timed_endpoints,34555
dap_projector_e12_130,wire_length_um,4.05502e+06
dap_projector_quad,bench_cycles_per_event,2
dap_projector_quad,bench_latency_burst_6,19
dap_projector_quad,bench_latency_full_load,108
dap_projector_quad,bench_latency_lone_even,13
dap_projector_quad,bench_latency_lone_odd,14
dap_projector_quad,cell_area_um2,803380
dap_projector_quad,core_area_um2,5.07158e+06
dap_projector_quad,die_area_um2,5.16843e+06
dap_projector_quad,excepted_endpoints,18
dap_projector_quad,exceptions,10
dap_projector_quad,hold_slack_ns,0.052698
dap_projector_quad,max_delays_ns,25.422
dap_projector_quad,period_ns,8.474
dap_projector_quad,power_mw,48.0007
dap_projector_quad,setup_slack_ns,0
dap_projector_quad,synth_cells,27305
dap_projector_quad,timed_endpoints,39285
dap_projector_quad,wire_length_um,4.81134e+06
dap_projector_quad-eco,bench_cycles_per_event,2
dap_projector_quad-eco,cell_area_um2,809678
dap_projector_quad-eco,core_area_um2,5.07158e+06
dap_projector_quad-eco,die_area_um2,5.16843e+06
dap_projector_quad-eco,excepted_endpoints,16
dap_projector_quad-eco,exceptions,10
dap_projector_quad-eco,hold_slack_ns,0.045886
dap_projector_quad-eco,max_delays_ns,25.422
dap_projector_quad-eco,period_ns,8.474
dap_projector_quad-eco,power_mw,48.538
dap_projector_quad-eco,setup_slack_ns,0.853679
dap_projector_quad-eco,synth_cells,26906
dap_projector_quad-eco,timed_endpoints,38994
dap_projector_quad-eco,wire_length_um,4.90922e+06
dap_projector_quad_130,bench_cycles_per_event,2
dap_projector_quad_130,bench_latency_burst_6,19
dap_projector_quad_130,bench_latency_full_load,108
dap_projector_quad_130,bench_latency_lone_even,13
dap_projector_quad_130,bench_latency_lone_odd,14
dap_projector_quad_130,cell_area_um2,803380
dap_projector_quad_130,core_area_um2,5.07158e+06
dap_projector_quad_130,die_area_um2,5.16843e+06
dap_projector_quad_130,excepted_endpoints,18
dap_projector_quad_130,exceptions,10
dap_projector_quad_130,hold_slack_ns,0.052698
dap_projector_quad_130,max_delays_ns,23.076
dap_projector_quad_130,period_ns,7.692
dap_projector_quad_130,power_mw,52.8791
dap_projector_quad_130,setup_slack_ns,0
dap_projector_quad_130,synth_cells,27305
dap_projector_quad_130,timed_endpoints,39285
dap_projector_quad_130,wire_length_um,4.81134e+06
dap_projector_quad_130-eco,bench_cycles_per_event,2
dap_projector_quad_130-eco,cell_area_um2,809678
dap_projector_quad_130-eco,core_area_um2,5.07158e+06
dap_projector_quad_130-eco,die_area_um2,5.16843e+06
dap_projector_quad_130-eco,excepted_endpoints,16
dap_projector_quad_130-eco,exceptions,10
dap_projector_quad_130-eco,hold_slack_ns,0.045886
dap_projector_quad_130-eco,max_delays_ns,23.076
dap_projector_quad_130-eco,period_ns,7.692
dap_projector_quad_130-eco,power_mw,53.471
dap_projector_quad_130-eco,setup_slack_ns,0.071679
dap_projector_quad_130-eco,synth_cells,26906
dap_projector_quad_130-eco,timed_endpoints,38994
dap_projector_quad_130-eco,wire_length_um,4.90922e+06
