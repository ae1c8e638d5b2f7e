name,figure,value
dap_projector,bench_cycles_per_event,2
dap_projector,cell_area_um2,750723
dap_projector,core_area_um2,5.07158e+06
dap_projector,die_area_um2,5.16843e+06
dap_projector,excepted_endpoints,16
dap_projector,exceptions,10
dap_projector,hold_slack_ns,0.063214
dap_projector,max_delays_ns,25.422
dap_projector,period_ns,8.474
dap_projector,power_mw,57.5647
dap_projector,setup_slack_ns,0.206197
dap_projector,synth_cells,24591
dap_projector,timed_endpoints,38104
dap_projector,wire_length_um,4.31905e+06
