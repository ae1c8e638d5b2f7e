# Design review P3, an attempt on revision quad: as ready_gate.gates, from quad's synchronizer at the south
# edge over clusters 14, 30 and 11 to cluster 12 beside the slave.
gate core_rst_0  sg13g2_buf_4@14 A=_6839_/X X=eco_core_rst_0
gate core_rst_1  sg13g2_buf_4@30 A=eco_core_rst_0 X=eco_core_rst_1
gate core_rst_2  sg13g2_buf_4@11 A=eco_core_rst_1 X=eco_core_rst_2
gate ready_gate  mux2@12 A0=0 A1=u_axil.ready_enable$_DFF_PP0_/Q S=eco_core_rst_2 X=eco_ready_enable
connect _6850_/A eco_ready_enable
connect _6851_/A eco_ready_enable
connect _6852_/A eco_ready_enable
