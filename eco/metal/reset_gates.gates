# Design review P4, base revision (eco/metal/reset_gates.patch). From the first core edge after the synchronized
# bus reset asserts, u_regs starts no access and leaves none waiting, its command registers and the raising of
# host_req are held inactive, and the clock gate of its access fields stays closed, each by a gate at the
# register's own input. The slave takes the core as inactive from the first edge after the core reset asserts.
# The bus reset's tree lies beside the slave, so its signal is carried to u_regs by three buffers of clusters on
# the way.

# the bus reset, from a leaf of its tree beside the slave, over clusters 12, 33 and 19
gate bus_rst_0      sg13g2_buf_4@12 A=u_axil.state[0]$_DFFE_PP0P_/RESET_B X=eco_bus_rst_0
gate bus_rst_1      sg13g2_buf_4@33 A=eco_bus_rst_0 X=eco_bus_rst_1
gate bus_rst_2      sg13g2_buf_4@19 A=eco_bus_rst_1 X=eco_bus_rst_2

# commands: the data pin takes D AND the bus reset; the five gates are the functions of cluster 20
gate start_n        nand2@20 A=u_regs.cmd_start$_DFF_PP0_/D B=eco_bus_rst_2 Y=eco_cmd_start_n
gate start          inv@20   A=eco_cmd_start_n Y=eco_cmd_start
connect u_regs.cmd_start$_DFF_PP0_/D eco_cmd_start

gate flush          mux2@20  A0=0 A1=u_regs.cmd_flush$_DFF_PP0_/D S=eco_bus_rst_2 X=eco_cmd_flush
connect u_regs.cmd_flush$_DFF_PP0_/D eco_cmd_flush

gate clear_image_n  a21oi@20 A1=u_regs.cmd_clear_image$_DFF_PP0_/D A2=eco_bus_rst_2 B1=0 Y=eco_cmd_clear_image_n
gate clear_image    inv@20   A=eco_cmd_clear_image_n Y=eco_cmd_clear_image
connect u_regs.cmd_clear_image$_DFF_PP0_/D eco_cmd_clear_image

gate clear_last_n   a22oi@20 A1=u_regs.cmd_clear_last$_DFF_PP0_/D A2=eco_bus_rst_2 B1=0 B2=0 Y=eco_cmd_clear_last_n
gate clear_last     nor2@20  A=eco_cmd_clear_last_n B=0 Y=eco_cmd_clear_last
connect u_regs.cmd_clear_last$_DFF_PP0_/D eco_cmd_clear_last

gate counters_n     o21ai@20 A1=eco_bus_rst_2 A2=0 B1=u_regs.counters_clear$_DFF_PP0_/D Y=eco_counters_clear_n
gate counters       xor2@20  A=eco_counters_clear_n B=1 X=eco_counters_clear
connect u_regs.counters_clear$_DFF_PP0_/D eco_counters_clear

# host_req may fall but not rise: D AND (bus reset OR Q)
gate host_req_n     o21ai@19 A1=eco_bus_rst_2 A2=u_regs.host_req$_DFFE_PP0P_/Q B1=u_regs.host_req$_DFFE_PP0P_/D Y=eco_host_req_n
gate host_req       inv@19   A=eco_host_req_n Y=eco_host_req
connect u_regs.host_req$_DFFE_PP0P_/D eco_host_req

# access state: in IDLE (00) or DONE (11) the bus reset sends it to IDLE; TABLE and READ go on, since their next
# state does not depend on the request. Each bit takes D AND (bus reset OR state[1] XOR state[0])
gate state_busy     xor2@18  A=u_regs.state[1]$_DFFE_PP0P_/Q B=u_regs.state[0]$_DFFE_PP0P_/Q X=eco_state_busy
gate state_idle     nor2@18  A=eco_bus_rst_1 B=eco_state_busy Y=eco_state_to_idle
gate state_0        mux2@18  A0=u_regs.state[0]$_DFFE_PP0P_/D A1=0 S=eco_state_to_idle X=eco_state_0
connect u_regs.state[0]$_DFFE_PP0P_/D eco_state_0
gate state_1_n      o21ai@18 A1=eco_bus_rst_1 A2=eco_state_busy B1=u_regs.state[1]$_DFFE_PP0P_/D Y=eco_state_1_n
gate state_1        inv@18   A=eco_state_1_n Y=eco_state_1
connect u_regs.state[1]$_DFFE_PP0P_/D eco_state_1

# the access fields' clock gate: enable (E AND bus reset) OR core reset, from a core reset leaf beside it
gate load_n         nand2@19 A=u_regs.u_access_gate.u_cell/GATE B=eco_bus_rst_2 Y=eco_access_load_n
gate load           a21oi@19 A1=eco_access_load_n A2=net13647 B1=0 Y=eco_access_load
connect u_regs.u_access_gate.u_cell/GATE eco_access_load

# the slave's view of core_active, closed by the synchronized core reset from a leaf of its tree beside the slave
gate active_n       nand2@12 A=u_regs.core_active$_DFF_PP0_/Q B=u_axil.ready_enable$_DFF_PP0_/RESET_B Y=eco_slave_core_active_n
gate active         inv@12   A=eco_slave_core_active_n Y=eco_slave_core_active
connect u_axil._269_/A1 eco_slave_core_active
connect u_axil._501_/C eco_slave_core_active
connect u_axil._499_/B eco_slave_core_active
connect u_axil._280_/B_N eco_slave_core_active
