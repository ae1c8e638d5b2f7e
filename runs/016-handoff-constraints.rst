Plain hand-off constraints
==========================

Release 1.2 handed off each grade's functional constraints as a copy of the block's own, with the period written in. Like the block's own, the copy sourced the sign-off tool's SDC helper, whose ``at_mean_arrival`` refers each port budget to the clock pin of the register nearest the mean register arrival of its clock. A chip's timer has no such helper. These runs, on release 1.2's views and layouts (the build of commit b6b55cd), decided how the hand-off writes the budgets as plain SDC.

One register per corner
-----------------------

The helper picks the register among the corners that are loaded, and sign-off loads one corner a session, so its effective constraints of release 1.2 already named a different register at each corner. On the hand-off netlist and parasitics, in OpenROAD, the picks were the same at both grades:

======== ======= ========================================================= ==============================================
Revision Corner  ``clk_core`` reference register                           ``clk_bus`` reference register
======== ======= ========================================================= ==============================================
base     slow    ``u_merge.slot_time[17]``                                 ``u_axil.axil_rdata[18]``
base     typ     ``g_link[0].u_link_rx.g_entry[0].data[42]``               ``u_axil.access_addr[9]``
base     fast    ``u_image[5].u_lane.g_element[0].drained[14]``            ``u_axil.access_wdata[4]``
``quad`` slow    ``u_matrix_fetch.matrix_q[69]``                           ``u_axil.access_wdata[21]``
``quad`` typ     ``u_regs.g_counter[2].value[23]``                         ``u_axil.axil_rdata[14]``
``quad`` fast    ``u_calib.cal_q[25]``                                     ``u_axil.axil_rdata[7]``
======== ======= ========================================================= ==============================================

One file for all corners cannot match: the base's slow-corner file read at the fast corner moved 964 port slacks by up to 85 ps, and took the hold of ``pos_*`` to -0.006 ns. The hand-off therefore has one file for each grade and corner (``func_118_slow_1p08V_125C.sdc`` and so on), with literal figures, ``-reference_pin`` on every port delay and both clocks propagated.

Which timer picks them
----------------------

The registers are picked in OpenROAD with the LEF views loaded, as sign-off times. OpenSTA alone counted the SRAM clock pins into the mean and picked another ``clk_core`` register. The router's own reading of the helper measured the base's slow ``clk_core`` mean 1.1 ps lower (2.8754 against 2.8765 ns) and picked another register too. Sign-off's own parasitics also lead to other registers than the flow's extraction, which the hand-off carries, so the hand-off's slacks are those of the hand-off views and not sign-off's figures.

Comparison
----------

``make handoff-constraints`` and its ``quad`` counterpart passed on release 1.2's views: at every corner of both grades, OpenSTA alone read each file, with sourcing refused, and every one of the 484 timed ports had the same setup and hold slack as the block's own constraints, to within 1e-6 ns. The worst slacks of the slow corner at 130 MHz, in ns, setup and hold:

======== ============ ============= ============= ============= ============= ============= =============
Revision Links in     Links out     Position in   Drain in      Drain out     Bus in        Bus out
======== ============ ============= ============= ============= ============= ============= =============
base     0.157, 0.246 0.365, 1.070  0.057, 0.431  1.251, 0.614  1.273, 0.514  6.035, 0.223  7.399, 0.476
``quad`` 0.279, 0.190 0.587, 1.297  0.139, 0.260  1.206, 0.555  0.370, 0.458  6.039, 0.237  7.451, 0.450
======== ============ ============= ============= ============= ============= ============= =============

``make handoff-constraints-fault`` failed as it must on two copies of the base's 118 MHz slow-corner file: one that still sources the helper did not read (``sources /opt/signoff/sdc.tcl, which a chip's timer does not have``), and one whose budgets count from the clock port failed on 964 port slacks, with the link inputs' hold going from +0.246 to -2.487 ns.

Not run here: the whole ``make handoff``, whose new steps ran one by one; the release run covers it (run record 018). Resolving and comparing the six files adds about 4.5 minutes to each revision's hand-off.
