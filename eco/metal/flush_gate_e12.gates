# Trial on the derivative, not delivered: the same change as flush_gate.gates. The bus reset is taken from the
# buffer that carries it into u_regs (rebuffer4507), 121 um east of the flush register. The multiplexer is
# held in cluster 28, the nearest to the flush register and to the image controller's gate that it drives.
gate flush_allowed  mux2@28 A0=0 A1=u_regs.cmd_flush$_DFF_PP0_/Q S=rebuffer4507/X X=eco_cmd_flush

# the scan input of u_matrix_fetch.host_rdata[47] stays on the register
connect u_image_ctrl._2153_/B eco_cmd_flush
