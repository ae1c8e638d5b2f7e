# Design review P3, an attempt on the base revision: the synchronized core reset, taken at the output of its
# synchronizer's test-mode multiplexer and carried to the slave over clusters 17, 34 and 12, gates ready_enable
# in front of the three ready gates. The core reset's tree leaves beside the slave lie about 3 ns from the
# synchronizer, so the signal is taken at the tree's root.
gate core_rst_0  sg13g2_buf_4@17 A=_6783_/X X=eco_core_rst_0
gate core_rst_1  sg13g2_buf_4@34 A=eco_core_rst_0 X=eco_core_rst_1
gate core_rst_2  sg13g2_buf_4@12 A=eco_core_rst_1 X=eco_core_rst_2
gate ready_gate  mux2@12 A0=0 A1=u_axil.ready_enable$_DFF_PP0_/Q S=eco_core_rst_2 X=eco_ready_enable
connect _6795_/A eco_ready_enable
connect _6796_/A eco_ready_enable
connect _6797_/A eco_ready_enable
