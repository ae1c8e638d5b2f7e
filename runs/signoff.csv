name,figure,value
dap_projector,bench_cycles_per_event,2
dap_projector,cell_area_um2,783723
dap_projector,core_area_um2,5.07158e+06
dap_projector,die_area_um2,5.16843e+06
dap_projector,excepted_endpoints,16
dap_projector,exceptions,10
dap_projector,hold_slack_ns,0.059827
dap_projector,max_delays_ns,25.422
dap_projector,period_ns,8.474
dap_projector,power_mw,58.2262
dap_projector,setup_slack_ns,0.085405
dap_projector,synth_cells,24591
dap_projector,timed_endpoints,38104
dap_projector,wire_length_um,4.43022e+06
dap_projector_quad,bench_cycles_per_event,2
dap_projector_quad,cell_area_um2,802026
dap_projector_quad,core_area_um2,5.07158e+06
dap_projector_quad,die_area_um2,5.16843e+06
dap_projector_quad,excepted_endpoints,16
dap_projector_quad,exceptions,10
dap_projector_quad,hold_slack_ns,0.063604
dap_projector_quad,max_delays_ns,25.422
dap_projector_quad,period_ns,8.474
dap_projector_quad,power_mw,59.469
dap_projector_quad,setup_slack_ns,0.122981
dap_projector_quad,synth_cells,27218
dap_projector_quad,timed_endpoints,38798
dap_projector_quad,wire_length_um,4.45713e+06
