Metal-only change: reset gating of the control registers
========================================================

The first delivered metal-only change, ``reset_gates``, closes design review row P4 and rows P5 to P8 that the review of the change found. It is made on the release 1.3 layouts of both revisions by ``make metal-eco ECO=reset_gates`` (and ``ECO_REVISION=quad``), with the source change ``eco/metal/reset_gates.patch`` and the gates ``eco/metal/reset_gates.gates`` and ``reset_gates_quad.gates``. The figures below come from the layouts of commit 760eb5a, built on release 1.3's layouts as this working copy holds them, which equal the release's (the final databases and DEFs have the same SHA-256 as those of the release build).

The change
----------

A bus reset clears the slave's access registers through their clear pins at times that differ by register, while ``u_regs`` decodes them on the core clock. From the first core edge after the synchronized bus reset asserts, each register that a request can start now takes the bus reset at its own input, on a timed path:

======================================= ============================================================ ======= =======
Register                                Next value while the bus reset is asserted                   Base    ``quad``
======================================= ============================================================ ======= =======
the five command registers              0, as D AND the bus reset                                    9       9
``host_req``                            D AND (the bus reset OR ``host_req``), so it may fall only   2       2
``state``                               IDLE from IDLE or DONE, D from TABLE or READ                 5       5
clock gate of the access fields         its enable AND the bus reset, OR the core reset              2       2
the slave's ``core_active``             ``core_active`` AND the synchronized core reset              2       1
buffers carrying the bus reset                                                                       3       3
======================================= ============================================================ ======= =======

The bus reset's own tree lies beside the slave, 900 to 1,300 um from ``u_regs``, so three spare buffers carry it from a leaf of that tree (``u_axil.state[0]``'s clear pin) to the clusters beside ``u_regs``. ``access_error`` is loaded through the closed clock gate and keeps its value, which no response can carry while the slave is in reset. The core reset reaches the slave's view of ``core_active`` from the leaf of its tree at ``u_axil.ready_enable``. Equivalence, base layers and routing:

================================= ===================== =====================
Check                             Base                  ``quad``
================================= ===================== =====================
Spares taken, left                23, 469 of 492        21, 471 of 492
Clusters used (spares left)       12 (9), 18 (7), 19    12 (10), 18 (6), 21
                                  (7), 20 (3), 33 (11)  (10), 23 (6), 24 (9),
                                                        40 (10)
Longest new net                   829.8 um              1,121.3 um
Nets routed again (neighbours)    52 (10)               48 (16)
DRC, antenna                      0, 0                  0, 0
Equivalence with patched source   EQUIVALENT            EQUIVALENT
Layers below Metal1 (10 compared) equal                 equal
================================= ===================== =====================

No cell was added, moved or resized. Cluster 20 of the base gave nine of its twelve spares to the five command registers, which lie within 100 um of it.

Timing, the flow's extraction of the changed layout, slow corner for setup and fast for hold, in ns:

========================================== ================ ============== ================ ==============
Path                                       Base 130 MHz     Base 118 MHz   ``quad`` 130 MHz ``quad`` 118 MHz
========================================== ================ ============== ================ ==============
Worst core setup, whole layout (1.3)       +0.180 (+0.179)                 +0.055 (+0.055)
Worst setup through a changed net          +0.964           +1.746         +0.169           +0.951
Worst hold through a changed net           +0.246           +0.246         +0.109           +0.109
Bus reset to the command gates             +2.869           +3.651         +2.027           +2.809
Bus reset to the access clock gate         +2.631           +3.413         +2.027           +2.809
Core reset to the slave's ``core_active``  +3.121           +3.903         +2.005           +2.787
========================================== ================ ============== ================ ==============

The worst path through a changed net of ``quad`` is a neighbour that the router moved, ``pos_pixel[6]`` to ``u_image_ctrl.jump_target``. Sign-off's timing of the changed layouts is in run record 020.

A first form of the change gated the request where it enters ``u_regs`` instead of the state and the clock gate. It met in the base (+0.090 ns at 130 MHz) and missed by 1.657 ns in ``quad``, where the request's path to ``access_rdata`` has 0.21 ns, so it was replaced before any sign-off.

Paths through the clear pins
----------------------------

``make metal-eco-reset-paths`` times the paths from each synchronized reset through the clear pins on the changed layouts as ``make reset-paths`` does on the release layouts (run record 013). Setup at the slow corner in ns, worst endpoint of each kind, release 1.3 and the change (release 1.3's figures from the layouts of run record 018):

========================================= ================= ================= ================= =================
Endpoints                                 Base 1.3          Base 1.4          ``quad`` 1.3      ``quad`` 1.4
========================================= ================= ================= ================= =================
Bus reset to the command registers,       +0.743 / -0.039   gated             -0.308 / -1.090   gated
state, ``host_req``, ``access_error``
Bus reset to the other ``u_regs``         -0.427 / -1.209   -0.426 / -1.208   -1.143 / -1.925   -1.252 / -2.034
registers
Bus reset to the access clock gate        +3.505 / +2.723   gated             +2.142 / +1.360   gated
AXI4-Lite ready outputs (core reset)      -0.954 / -1.736   -0.973 / -1.755   -2.131 / -2.913   -2.199 / -2.981
``linkN_ready``, gated (core reset)       -1.037 / -1.819   -1.039 / -1.821   -2.302 / -3.084   -2.256 / -3.038
``drain_tvalid``, gated (core reset)      +1.680 / +0.898   +1.665 / +0.883   +1.235 / +0.453   +1.293 / +0.511
SRAM enables, gated (core reset)          -1.721 / -2.503   -1.818 / -2.600   -0.901 / -1.683   -0.905 / -1.687
========================================= ================= ================= ================= =================

Each cell gives 118 MHz and then 130 MHz. The change marks the command registers, the two state bits, ``host_req`` and the access clock gate as gated: the bus reset reaches each of them without a clear pin, and the gate holds its output whatever the late paths do. Those late paths themselves, through ``access_addr`` and ``access_wdata``, still read -0.597 ns (base) and -1.870 ns (``quad``) at 130 MHz at the command registers, longer than before because the data now passes the new gate. The 168 ungated ``u_regs`` endpoints are the settings, the table request fields, ``access_rdata`` and ``access_error``, all clocked through the access clock gate, which the bus reset holds closed. The AXI4-Lite ready outputs, which the change leaves open (row P3), read 0.02 to 0.07 ns worse, because the core reset's leaf at ``u_axil.ready_enable`` drives one more gate. Every hold path through a clear pin meets.

Unknown-value reset test
------------------------

The test (``make reset-x``, doc/plan.rst, "Unknown-value reset test") runs the new testbench case ``test=reset_access``, which asserts the core reset, the bus reset and both at every core edge around a table read, a register read and a ``START`` write, 105 core resets and 84 bus resets in all. It makes unknown what the paths through the clear pins that miss setup at either grade would leave unknown, as the router's timer lists them from each layout, and the bench's own checks then follow. Each run took 2 to 5 s on the source and 30 to 70 s on a final netlist:

=============================================== =============================== ===============================
Design                                          Base                            ``quad``
=============================================== =============================== ===============================
Release 1.3 source, release 1.3 layout          FAIL: command (42), ready_p3    FAIL: command (168), ready_p3
                                                (8 of 126)                      (8 of 126)
Changed source, changed layout                  FAIL: ready_p3 (8 of 126) only  FAIL: ready_p3 (8 of 126) only
The same, row P3 left out of the verdict        RESET-X PASS                    RESET-X PASS
Changed final netlist, row P3 left out          RESET-X PASS                    RESET-X PASS
=============================================== =============================== ===============================

On release 1.3's source a bus reset during the ``START`` write leaves ``cmd_flush`` unknown in the base, and ``cmd_flush``, ``cmd_clear_image``, ``cmd_clear_last`` and ``counters_clear`` in ``quad``, as run record 013's misses predict. The response check passed there, because the unknown ``access_error`` is loaded again at the next access before the slave reads it. On the release netlists the unknown command spreads to the link ready, drain valid and SRAM enable checks, and the runs stop after 500 failures. The eight ready_p3 failures are ``axil_arready``, ``axil_awready`` and ``axil_wready`` unknown at the bus edge after a core reset that asserts between bus edges while a ready is high, which is row P3. Every other check, ready, link, drain, sram, command and response, judged from 6,977 to 566,538 edges in each run, failed nothing on the changed designs. ``make reset-x-fault`` showed the test stop on a list with no register and on a register that the design lacks, and fail each check on a copy of the source that breaks its rule (ready 28 failures, link 116, drain 29, sram 500, command 33, response 30).

The test also ran the bench's ``reset_core``, ``reset_bus`` and ``reset_both`` runs, with their traffic, on the changed source of both revisions, and they passed with row P3 left out. Of the ``other register`` and ``clock gate`` classes of the reset-path record, these were made unknown in those runs and no failure followed, so they are harmless as far as these runs go:

- the calibration's last-time write registers, ``s3_time`` and ``s5_resolve_hit``, and ``u_image_ctrl.image_addr``, after a core reset;
- behind clock gates whose enables miss, ``u_image_ctrl`` stages 7 to 11 (pixel, stamp, row), the lanes' ``weight_q``, and the link FIFO entries (``data``, ``stamp``), of which up to 467 bits stay unknown until they are written again;
- in ``quad`` also ``u_calib.checked_channel``, the ``s3`` group behind its gate and the links' ``held_data`` and ``held_stamp``;
- the lanes' sum registers ``u_image[5]`` and ``u_image[6]``, whose 128 bits stay unknown to the end of every run and are never read.

These were listed by the timer but never made unknown in any run, because their clocks did not tick at the edge or their data equalled their outputs, so the runs do not show them harmless: ``u_merge.slot_*``, ``u_image[*].g_element[*].drained`` (base), ``u_image_ctrl`` stamps of stages 8 and 10 (base) and 7, 9 and 11 (``quad``), ``u_calib.s3_pad_ok`` and ``s3_pileup`` (``quad``), and ``quad``'s lane sums and ``weight_q`` as registers whose own data pins miss. After the change, the bus reset's late ``u_regs`` fields (``access_rdata``, the settings and the table request fields) are never made unknown either, because their clock gate stays closed.

The test judges the source with Verilog's semantics, in which an unknown ``if`` condition takes the ``else`` branch, so it can miss an unknown that a netlist shows. ``test=reset_access`` carries no event traffic. Its Verilator run took 0.2 s, and the twelve runs of the patched bench together 4.2 s.

Row P3: an attempt on spare cells
---------------------------------

``eco/metal/ready_gate`` tried to close the AXI4-Lite ready outputs with the synchronized core reset as data. It takes the reset at its synchronizer's test-mode multiplexer, the root of the reset tree, carries it over three spare buffers to a spare multiplexer beside the slave, and gates ``ready_enable`` in front of the three ready gates. Both revisions routed it clean with 4 spares (longest new net 712.7 um in the base and 735.8 um in ``quad``). The path from the synchronizer to ``axil_wready`` misses setup:

=========== ======== ========
Revision    118 MHz  130 MHz
=========== ======== ========
Base        -0.926   -1.708
``quad``    -1.342   -2.124
=========== ======== ========

The base's path at 130 MHz, from the second stage's clock pin (2.927 ns into the cycle)::

    0.345  u_reset_core.stage2$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    0.278  _6783_/X (sg13g2_mux2_2)                test-mode multiplexer
    0.902  spare_17_buf_4_0, spare_34_buf_4_0, spare_12_buf_4_0 and 1,390 um of wire
    0.251  spare_12_mux2_1_0/X
    0.217  _6796_/X (sg13g2_and2_1)
    0.212  output9548/X (sg13g2_buf_1)
    2.206  from the clock pin to axil_wready, against 0.498 allowed

The output budget of 6.8 ns, counted from the bus edge, leaves 0.892 ns after a core edge between bus edges at 130 MHz, less 0.250 ns of uncertainty and 0.144 ns of clock insertion between the core and bus registers. The launching flop, the ready AND gate and the port buffer alone take 0.774 ns, so no gate that a core edge launches can meet it at 130 MHz, wherever it lies. At 118 MHz the allowance is 1.280 ns, which a reset synchronizer placed beside the slave could meet, but that moves base-layer cells. The fix therefore needs the base layers (design review, P3).

Review by cases
---------------

A review by cases, worked from the requirements, the specification and the first form of the change alone, reported four faults, each with a failing case in a scratch simulation of the full top level (rows P5 to P8). The simulation delays the slave's clear pins by 9 ns behind the synchronized bus reset, or ``u_regs``' clear pins by 9 ns behind the core reset, while the gated paths see the resets at once, as the timed paths do. The scratch harness is not part of the repository, and its cases were run again on the delivered change:

================================================== =========================== ===========================
Case                                               First form or release 1.3   Delivered change
================================================== =========================== ===========================
P5: table write, bus reset at the request's edge   stuck in ACCESS_TABLE       completes
P6: ``IDLE_LIMIT`` write, bus reset at its edge    takes effect; in part       no effect
                                                   (0x0000CDEF) or at
                                                   ``FLUSH_PIXEL``
P8: core reset met in ``BUS_WAIT`` (18 accesses)   9 answered OKAY or late     all SLVERR at the next
                                                                               bus edge
Bus reset at bus edges 0 to 14, five kinds of       faults at edge 2           no fault (40 runs each,
access, 7.692 and 8.474 ns                                                     both revisions)
Core reset at core edges 0 to 14, five kinds                                   no fault (75 runs each,
                                                                               both revisions)
Both resets, core at edges 0 to 12 and bus one      no fault                   no fault (95 runs each,
core cycle before, with or after it                                            both revisions)
================================================== =========================== ===========================

Row P7 was found by reading and not simulated. With the clear arcs timed on release 1.3's layouts, the paths through the clear pins to the two state bits meet by 0.37 ns or more (``quad`` at 130 MHz), so it needs clears later than the slow corner gives.

The review also worked the first access after each reset, capture with ``test_mode`` at 1 and the bus reset port falling at edges 0 to 8, and the release 1.3 testbench's eleven runs on the changed source of both revisions at both periods in the four-state simulator, and found nothing there. It did not time the change, did not check the gates files against the source, and did not simulate scan shift.

Spare cells for the next tapeout
--------------------------------

The spares near every register served the change, but the signal that it needed, the synchronized bus reset, exists only beside the slave, so three of the 23 spares and the longest wires of the change carry it. The rule that every register lies within 250 um of a cluster holds for the registers that a change touches, not for the signals that it gates them with. The next tapeout's spare rule should also hold each synchronized reset within 250 um of the clusters of every unit that decodes a bus access, which a spare buffer on each reset tree beside ``u_regs`` would give.
