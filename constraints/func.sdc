source /opt/signoff/sdc.tcl

# clocks
# the speed grade sets the core period (CORE_PERIOD, in ns): 8.474 at 118 MHz, 7.692 at 130 MHz.
# The bus clock is the core clock divided by two
set core_period $::env(CORE_PERIOD)
set bus_period [expr {2 * $core_period}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_bus -period $bus_period [get_ports clk_bus]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
# the cell libraries' own fanout limit (default_max_fanout 8 at every corner), which sign-off's electrical
# check applies; stated here so that every repair keeps it
set_max_fanout 8 [current_design]

# test controls
# functional mode holds the scan muxes and clock gate test pins closed and routes resets through their synchronizers
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# scan_in reaches only the scan data pins, which scan_en shuts in this mode, so the port is held still
set_case_analysis 0 [get_ports scan_in*]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# event links
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 3.8 [get_ports {link*_valid link*_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {link*_valid link*_data*}]
set_output_delay {*}$core -max 3.8 [get_ports link*_ready]
set_output_delay {*}$core -min 0.0 [get_ports link*_ready]

# scan position
set_input_delay {*}$core -max 4.2 [get_ports pos_*]
set_input_delay {*}$core -min 0.0 [get_ports pos_*]

# drain stream
set_input_delay {*}$core -max 3.4 [get_ports drain_tready]
set_input_delay {*}$core -min 0.0 [get_ports drain_tready]
set_output_delay {*}$core -max 3.4 [get_ports {drain_tvalid drain_tdata* drain_tlast drain_tuser*}]
set_output_delay {*}$core -min 0.0 [get_ports {drain_tvalid drain_tdata* drain_tlast drain_tuser*}]

# control bus
set bus [at_mean_arrival clk_bus]
set axil_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$bus -max 6.8 $axil_inputs
set_input_delay {*}$bus -min 0.0 $axil_inputs
set_output_delay {*}$bus -max 6.8 $axil_outputs
set_output_delay {*}$bus -min 0.0 $axil_outputs

# resets
# rst_core_n is asynchronous to clk_core and reaches only the first stage of its two-flop synchronizer,
# so hold is not checked and the bound keeps the port's delay within one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# rst_bus_n likewise reaches only the first stage of its own synchronizer, on clk_bus
set_max_delay $bus_period -ignore_clock_latency -from [get_ports rst_bus_n]
set_false_path -hold -from [get_ports rst_bus_n]

# scan chains
set_output_delay {*}$core -max 0.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
# scan_out follows the last register of its chain and is read by the tester only in shift mode, where it is timed
set_false_path -to [get_ports scan_out*]
