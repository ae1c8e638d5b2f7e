130 MHz speed grade
===================

Release 1.2 adds a 130 MHz grade of both revisions (``clk_core`` 7.692 ns, ``clk_bus`` 15.384 ns), with the port budgets in the same nanoseconds and the same outline, pins, macros and grid. Both grades of a revision are signed off on one layout, so the flow now builds for 7.692 ns and the 118 MHz configurations time the same layout at 8.474 ns. The constraints take the period from ``CORE_PERIOD``, which each configuration's mode sets. Changes were judged by the flow's timing after the tree and on the routed layout, then by sign-off's timing checks (``--only timing``, in an output folder of its own) on trial layouts of the working tree.

Where the 130 MHz grade failed
------------------------------

Release 1.1's routed layouts (commit fc50bf9), timed by sign-off at 7.692 ns:

======== ====================== ========== =====================================================
Revision Setup endpoints missed Worst (ns) Worst path
======== ====================== ========== =====================================================
base     61 of 17,578           -0.517     ``pos_pixel[3]`` to ``u_image_ctrl.jump_target[17]``
``quad`` 24 of 17,924           -0.337     ``pos_pixel[15]`` to ``u_image_ctrl.jump_target[13]``
======== ====================== ========== =====================================================

The AXI4-Lite ready outputs also missed their output budget (-0.178 ns in the base, -0.295 ns in ``quad``). Hold passed. ``make path-classes`` (``flow/path_classes.tcl``) sorts the failing endpoints by the class of their path and splits the worst path of each class into cell and wire delay and the clock arrival at both ends. On the same layouts, with sign-off's slow-corner parasitics (times in ns; launch and capture are the clock arrivals at the two ends, and for an input the launch is the reference register's arrival plus the port's budget):

==================== ===== ====== ========================================================= ===== ===== ====== =======
Class                Count Worst  Worst path                                                Cells Wires Launch Capture
==================== ===== ====== ========================================================= ===== ===== ====== =======
base, port           49    -0.514 ``pos_pixel[3]`` to ``u_image_ctrl.jump_target[17]``      3.171 0.018 7.261  10.504
base, clock gate     5     -0.357 ``link2_valid`` to the gate of ``g_link[2]``'s held entry 2.373 0.052 6.843  9.512
base, bus crossing   1     -0.185 ``u_axil.access_addr[7]`` to ``u_regs.access_rdata[7]``   6.816 0.118 3.046  10.473
base, other          9     -0.095 a link FIFO count to ``u_merge.slot_stamp[4]``            6.893 0.134 3.039  10.447
base, calibration    1     -0.008 ``u_calib.last_q[7]`` to ``u_calib.pending``              6.876 0.037 3.134  10.438
``quad``, port       22    -0.591 ``u_regs.ready_enable`` to ``axil_arready``               0.912 0.002 3.055  18.121
``quad``, other      5     -0.098 ``u_merge.slot_host_wdata[16]`` to a lane's ``sum[16]``   6.889 0.212 3.012  10.495
``quad``, clock gate 1     -0.006 ``u_regs.host_req`` to a link FIFO entry's gate           5.663 0.386 3.028  9.679
==================== ===== ====== ========================================================= ===== ===== ====== =======

No path of the SRAM read, image loop (add, saturate and forward), matrix address or calibration multiply-add classes failed on the routed layouts, apart from the one calibration endpoint at -0.008 ns. The base port class holds 42 scan-position inputs into ``jump_target`` and ``jump_end``, with two hold delay cells (0.67 ns) on the worst of them, and the AXI4-Lite ready outputs.

The placed 1.1 netlists, timed by the flow at 7.692 ns with ideal clocks, missed 37 endpoints in the base (32 other, worst -0.810 ns from ``u_merge.slot_host_macro[2]`` to ``u_image_ctrl.host_rdata[7]``; 4 port; 1 SRAM read at -0.417 ns) and 159 in ``quad`` (58 other, worst -1.274 ns from a link FIFO count to ``u_merge.slot_energy_squared[24]``; 35 port; 59 SRAM read; 7 calibration). With ideal clocks the SRAM read has no lead, so that class is a placement figure only.

Fixes by cause
--------------

**Repair at the grade's period.** Release 1.1's flow repaired against 8.474 ns. Rebuilt at 7.692 ns with no other change, the base met every core path at sign-off, and only the three AXI4-Lite ready outputs missed (-0.509 ns). No path needed another pipeline stage, so none was added, and the latency stays 12 cycles (base) and 13 (``quad``).

**AXI4-Lite ready gate.** The ready outputs were gated by ``ready_enable``, a core register, which can change at the core edge in the middle of a bus cycle. That path has one core period less the 6.8 ns budget and the uncertainty, 0.64 ns at 130 MHz. The gate is now a bus register that the synchronized core reset clears, and the outputs are timed in the bus clock (base setup +0.172 ns, hold +0.053 ns on the next trial). A review of the change showed that the clear pin still drops the outputs within the bus cycle when the core reset asserts between bus edges, on a path that timing does not check (-2.55 ns at 130 MHz with clear arcs timed). Two other gates were tried and dropped. A bus register that samples the internal reset closes the outputs one bus edge after the testbench's limit (``test=reset_core`` failed with "AXI4-Lite ready high during reset"), and one that samples the synchronizer's first stage failed sign-off's crossings check, which allows that stage no load but the second. The case stays open as row P3 of the design review, and the integration notes bar host accesses while the host asserts the core reset.

**SRAM enables and port valids in reset.** The same review found that the reset tree and the clear pins can change SRAM enables, ``linkN_ready`` and ``drain_tvalid`` late in the cycle after a core reset asserts, untimed. The synchronized core reset now gates them as a data signal on timed paths (row P2). A second review timed the gating paths at 130 MHz on a trial layout: link ready +0.765 ns, drain valid +1.192 ns, SRAM enables +1.411 ns.

**Hold cells.** ``make hold-classes`` (``flow/hold_classes.tcl``) classes every cell of hold repair by the worst hold path through it at the fast corner, with the test inputs free as the repairs see them. Release 1.1 held many more than record 010 counted, since the repair also inserts buffers:

=========================== ===== ========== ======= ======== ==== ===== ======
Layout                      Scan  Reg to reg Port in Port out SRAM Total Needed
=========================== ===== ========== ======= ======== ==== ===== ======
1.1 base                    1,663 829        184     45       577  3,298 271
1.1 ``quad``                1,029 130        268     81       862  2,370 3
130 MHz flow, base          916   88         229     0        891  2,124 64
130 MHz flow, ``quad``      688   147        343     66       688  1,932 72
base with the placer's pins 994   223        325     34       81   1,657 22
=========================== ===== ========== ======= ======== ==== ===== ======

"Needed" counts the cells whose path would fail hold without them. At global routing the base's repair found 253 ends under its 0.05 ns margin and inserted 1,901 buffers, padding ends that already met the margin. Release 1.0's pins add about 470 cells against the placer's pins, mostly in the SRAM class, where ``A_DIN`` needs 0.41 ns of hold at the fast corner; that dependence was not traced further. Trials on the base, each a full layout, with the flow's timing at 7.692 ns:

=========================================== ==== ========== ======= ==== ===== ====== ========== =========
Trial                                       Scan Reg to reg Port in SRAM Total Needed Setup (ns) Hold (ns)
=========================================== ==== ========== ======= ==== ===== ====== ========== =========
130 MHz flow                                916  88         229     891  2,124 64     +0.071     +0.054
a, chains re-stitched late to early clock   457  169        250     854  1,730 60     +0.268     +0.058
b1, a and padding only misses before routes 346  53         223     840  1,462 64     +0.276     +0.098
b2, a and padding only misses everywhere    59   19         38      200  316   120    +0.405     +0.024
=========================================== ==== ========== ======= ==== ===== ====== ========== =========

Trial a re-stitches each chain after the tree from late to early clock arrival, in 25 ps steps of the fast corner's leaf arrival, which halved the scan cells for 4.2% more routed wire. Trial b2 adds a settings hook that has the repair pad only the ends below its margin, and was kept. ``make scan-sim scan-sim-final`` passes on it, with the broken copies failing.

**Hold margin.** The kept trial passed sign-off at +0.006 ns (``scan_in[2]``, shift mode, fast corner), since the flow read the hold of port inputs up to 0.02 ns above sign-off. The margin after routing went from 0.03 to 0.05 ns, and the next layouts read +0.015 ns and then -0.013 ns (``link2_data[5]``), because the repair's new wires took back what it had bought. A second round of the repair after routing (``flow/eco_again.tcl``) now repairs the first round's extracted result. It found 6 ends below the margin, and sign-off read +0.044 ns.

**Clock trees.** On the layouts of commit 051dc85 ``make clock-agreement`` failed: the base's ``clk_core`` registers came out at 2.921 and 1.268 ns at the slow and fast corners, and ``quad``'s at 2.956 and 1.210 ns, 58 ps apart at the fast corner. The routed trees had different delay ratios between the corners, and no padding at the root could bring both to one point. A trial with a fast target of 1.24 ns, on copies of the routed databases, moved ``quad`` to 1.195 ns only. ``quad``'s tree held more ``buf_2`` stages (679 against 588), whose delay grows more from the fast to the slow corner than the larger buffers'. Trees built from ``buf_4`` and ``buf_8`` alone came out at 2.877 and 1.305 ns (base) and 2.888 and 1.284 ns (``quad``), 28 ps apart at most over both clocks and three corners, with sign-off setup at 130 MHz of +0.089 and +0.083 ns and hold of +0.050 and +0.044 ns.

The insertion targets stay 2.90 ns (slow) and 1.27 ns (fast), so that a chip balanced for release 1.1 takes release 1.2 unchanged; the fast corner now comes out up to 35 ps above its target, within the flow's tolerance of 0.10 ns. The padding at the root is common to launch and capture of every register path, and sign-off removes its variation as reconvergence pessimism (0.129 ns credited on the base's core paths), so the padding costs register paths nothing at 7.692 ns. Port paths pay 5% of the insertion, about 0.015 ns for the 0.3 ns of padding. The SRAM tree's lead stays 1.1 ns at the slow corner: on the trial layout of commit 051dc85 the worst SRAM read had +0.286 ns and the worst SRAM input +0.829 ns, and neither limits the grade.

Trial layouts of the final source
---------------------------------

Sign-off's timing checks on the trial layouts (commit 051dc85 with the trees of ``buf_4`` and ``buf_8``, built as commit 0486ceb builds them):

======== ======= ========== ========= =====================================================
Revision Grade   Setup (ns) Hold (ns) Limiting path class
======== ======= ========== ========= =====================================================
base     130 MHz +0.089     +0.050    port, scan position into ``u_image_ctrl.jump_target``
``quad`` 130 MHz +0.083     +0.044    port
======== ======= ========== ========= =====================================================

Record 012 gives the whole run of commit 0486ceb, with both grades of both revisions.

Not run or not kept
-------------------

The clock arcs through clear pins are timed by no check. Row P3 of the design review lists the AXI4-Lite ready outputs that depend on one. The 118 MHz grade was not judged on each trial, only on the layouts named above and in record 012. The SRAM class of hold cells, which release 1.0's pins raise, was not traced to its cause, and the SRAM tree's lead was not set for the fast corner.
