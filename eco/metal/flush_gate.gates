# Trial on the base revision, not delivered: cmd_flush reaches the image controller only while the synchronized
# bus reset is inactive. The bus reset is taken from the buffer that drives it into u_regs (load_slew11728).
# The multiplexer is held in cluster 19 beside the flush register, because that buffer stands 550 um to the
# south and would draw it to cluster 18.
gate flush_allowed  mux2@19 A0=0 A1=u_regs.cmd_flush$_DFF_PP0_/Q S=load_slew11728/X X=eco_cmd_flush

# the scan input of u_image_ctrl.flushing stays on the register
connect u_image_ctrl._2066_/B eco_cmd_flush
