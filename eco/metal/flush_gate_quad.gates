# Trial on revision quad, not delivered: the same change as flush_gate.gates. The bus reset is taken from the
# buffer that drives it into u_regs (load_slew13041). The multiplexer is held in cluster 18 beside the flush
# register, because that buffer stands 400 um to the south and leaves cluster 17 almost as near.
gate flush_allowed  mux2@18 A0=0 A1=u_regs.cmd_flush$_DFF_PP0_/Q S=load_slew13041/X X=eco_cmd_flush

# the scan input of u_matrix_fetch.host_rdata[38] stays on the register
connect u_image_ctrl._2082_/B eco_cmd_flush
