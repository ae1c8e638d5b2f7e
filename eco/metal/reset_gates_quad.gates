# Design review P4, revision quad: the same change as reset_gates.gates on quad's layout, whose u_regs lies
# along the lane at the inner corner, so the bus reset is carried over clusters 12, 18 and 23.

# the bus reset, from a leaf of its tree beside the slave
gate bus_rst_0      sg13g2_buf_4@12 A=u_axil.state[0]$_DFFE_PP0P_/RESET_B X=eco_bus_rst_0
gate bus_rst_1      sg13g2_buf_4@18 A=eco_bus_rst_0 X=eco_bus_rst_1
gate bus_rst_2      sg13g2_buf_4@23 A=eco_bus_rst_1 X=eco_bus_rst_2

# commands: the data pin takes D AND the bus reset
gate start_n        nand2@23 A=u_regs.cmd_start$_DFF_PP0_/D B=eco_bus_rst_2 Y=eco_cmd_start_n
gate start          inv@23   A=eco_cmd_start_n Y=eco_cmd_start
connect u_regs.cmd_start$_DFF_PP0_/D eco_cmd_start

gate counters       mux2@23  A0=0 A1=u_regs.counters_clear$_DFF_PP0_/D S=eco_bus_rst_2 X=eco_counters_clear
connect u_regs.counters_clear$_DFF_PP0_/D eco_counters_clear

gate flush_n        a21oi@23 A1=u_regs.cmd_flush$_DFF_PP0_/D A2=eco_bus_rst_2 B1=0 Y=eco_cmd_flush_n
gate flush          inv@23   A=eco_cmd_flush_n Y=eco_cmd_flush
connect u_regs.cmd_flush$_DFF_PP0_/D eco_cmd_flush

gate clear_image_n  nand2@24 A=u_regs.cmd_clear_image$_DFF_PP0_/D B=eco_bus_rst_2 Y=eco_cmd_clear_image_n
gate clear_image    inv@24   A=eco_cmd_clear_image_n Y=eco_cmd_clear_image
connect u_regs.cmd_clear_image$_DFF_PP0_/D eco_cmd_clear_image

gate clear_last     mux2@24  A0=0 A1=u_regs.cmd_clear_last$_DFF_PP0_/D S=eco_bus_rst_2 X=eco_cmd_clear_last
connect u_regs.cmd_clear_last$_DFF_PP0_/D eco_cmd_clear_last

# host_req may fall but not rise: D AND (bus reset OR Q)
gate host_req_n     o21ai@40 A1=eco_bus_rst_2 A2=u_regs.host_req$_DFFE_PP0P_/Q B1=u_regs.host_req$_DFFE_PP0P_/D Y=eco_host_req_n
gate host_req       inv@40   A=eco_host_req_n Y=eco_host_req
connect u_regs.host_req$_DFFE_PP0P_/D eco_host_req

# access state: in IDLE or DONE the bus reset sends it to IDLE, as in the base
gate state_busy     xor2@18  A=u_regs.state[1]$_DFFE_PP0P_/Q B=u_regs.state[0]$_DFFE_PP0P_/Q X=eco_state_busy
gate state_idle     nor2@18  A=eco_bus_rst_1 B=eco_state_busy Y=eco_state_to_idle
gate state_0        mux2@18  A0=u_regs.state[0]$_DFFE_PP0P_/D A1=0 S=eco_state_to_idle X=eco_state_0
connect u_regs.state[0]$_DFFE_PP0P_/D eco_state_0
gate state_1_n      o21ai@18 A1=eco_bus_rst_1 A2=eco_state_busy B1=u_regs.state[1]$_DFFE_PP0P_/D Y=eco_state_1_n
gate state_1        inv@18   A=eco_state_1_n Y=eco_state_1
connect u_regs.state[1]$_DFFE_PP0P_/D eco_state_1

# the access fields' clock gate: enable (E AND bus reset) OR core reset, from a core reset leaf beside it
gate load_n         nand2@21 A=u_regs.u_access_gate.u_cell/GATE B=eco_bus_rst_2 Y=eco_access_load_n
gate load           a21oi@21 A1=eco_access_load_n A2=net14202 B1=0 Y=eco_access_load
connect u_regs.u_access_gate.u_cell/GATE eco_access_load

# the slave's view of core_active, closed by the synchronized core reset from a leaf of its tree beside the slave
gate active         mux2@12  A0=0 A1=u_regs.core_active$_DFF_PP0_/Q S=u_axil.ready_enable$_DFF_PP0_/RESET_B X=eco_slave_core_active
connect u_axil._265_/A1 eco_slave_core_active
connect u_axil._489_/B eco_slave_core_active
connect u_axil._488_/B eco_slave_core_active
connect u_axil._278_/B_N eco_slave_core_active
