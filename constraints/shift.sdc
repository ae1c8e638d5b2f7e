source /opt/signoff/sdc.tcl

# clocks
# the tester drives one 25 MHz clock into both clock ports, so the two trees share a waveform and are timed together
create_clock -name shift_core -period 40.0 [get_ports clk_core]
create_clock -name shift_bus -period 40.0 [get_ports clk_bus]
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
# shift mode selects the scan inputs of every register, opens every clock gate and takes the reset ports past their synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# core ports
set core [at_mean_arrival shift_core]
set core_inputs [get_ports {link*_valid link*_data* pos_* drain_tready rst_core_n scan_en test_mode scan_in*}]
set core_outputs [get_ports {link*_ready drain_tvalid drain_tdata* drain_tlast drain_tuser* scan_out*}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# bus ports
set bus [at_mean_arrival shift_bus]
set bus_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready rst_bus_n}]
set bus_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$bus -max 10.0 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max 10.0 $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs
