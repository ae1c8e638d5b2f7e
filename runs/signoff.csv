name,figure,value
dap_projector,bench_cycles_per_event,2
dap_projector,cell_area_um2,757291
dap_projector,core_area_um2,5.07158e+06
dap_projector,die_area_um2,5.16843e+06
dap_projector,excepted_endpoints,16
dap_projector,exceptions,10
dap_projector,hold_slack_ns,0.055497
dap_projector,max_delays_ns,25.422
dap_projector,period_ns,8.474
dap_projector,power_mw,46.5249
dap_projector,setup_slack_ns,0.141688
dap_projector,synth_cells,24215
dap_projector,timed_endpoints,38294
dap_projector,wire_length_um,4.47183e+06
dap_projector_quad,bench_cycles_per_event,2
dap_projector_quad,cell_area_um2,793776
dap_projector_quad,core_area_um2,5.07158e+06
dap_projector_quad,die_area_um2,5.16843e+06
dap_projector_quad,excepted_endpoints,16
dap_projector_quad,exceptions,10
dap_projector_quad,hold_slack_ns,0.054431
dap_projector_quad,max_delays_ns,25.422
dap_projector_quad,period_ns,8.474
dap_projector_quad,power_mw,47.6685
dap_projector_quad,setup_slack_ns,0.208266
dap_projector_quad,synth_cells,26721
dap_projector_quad,timed_endpoints,38994
dap_projector_quad,wire_length_um,4.54258e+06
