Flow timing against sign-off, port buffers at placement, notch pins
===================================================================

The flow's timing did not predict sign-off's: in ``quad`` the flow read hold +0.081 ns and setup +0.112 ns where sign-off read +0.028 and +0.257 ns (record 005). The repair after routing also added 358 port buffers and routed about 1,490 nets again, and the router ended every run with 21 markers at the notch pins. The changes below were made at commits 062073f and 10827a3 and judged on trial layouts of both revisions built from them in the working tree with 7 threads. Sign-off was run on those layouts with ``--only timing``. The whole run of both revisions is record 007.

Parasitics
----------

The flow extracts with the same rules file as sign-off and scales capacitance by 1.12 and 0.88 for the slow and fast corners as sign-off does, and both read the same Liberty views and the same derates from the constraints. The resistance differed. The platform's RC settings give the cuts a tenth of the technology LEF's resistance (2 ohm against 20 for Via1 to Via4), the database kept that value, and extraction took it from the database. Sign-off sets the LEF's values before it extracts. On the ``quad`` layout of record 005, net by net over 40,158 nets, the flow's resistance was a fifth of sign-off's (median ratio 5.29) and its capacitance 4.7% above it.

Estimates and extraction now take each cut's resistance from the technology LEF. On the trial base layout the two extractions agree in resistance (median ratio 1.005 over 38,761 nets) and the flow's capacitance is still 4.5% above sign-off's at the median, 1.7% in total. The two extraction engines differ in version, and that difference was left in place, since it makes the flow's setup slightly pessimistic.

Reference registers of the port budgets
---------------------------------------

Each port budget counts from the register whose clock arrival is nearest the mean, and the register is picked when the constraints are read. The flow's report and its global-route stage read the constraints before any parasitics, so they picked a register whose routed arrival lay 0.25 ns from sign-off's. Both now read them after the wires are estimated or extracted, as the repair after routing already did, and the flow and sign-off pick the same register (``u_axil.access_addr[3]`` for ``clk_bus`` on the base).

The record 005 figures for ``quad`` also came from a stale extraction: the layout stages went by file dates, and ``final.spef`` was older than ``final.odb`` (3,509 drivers without parasitics against it). The layout stages now run again when the content of their inputs or settings changes.

Comparison
----------

``flow/timing_gap.py`` compares the slack of each endpoint in the flow's final report with sign-off's for the same layout. The near column counts the endpoints within 0.5 ns of sign-off's worst, and the gap is the flow's slack less sign-off's, averaged over them. The widest gap is over the same endpoints.

========== ===== ============ ========== =========== ====== ========== ======================
Revision   Mode  Check        Flow (ns)  Sign-off    Near   Mean gap   Widest gap (ns), at
========== ===== ============ ========== =========== ====== ========== ======================
base       func  setup, slow  +0.054     +0.085      62     -0.046     -0.263 ``axil_awready``
base       func  hold, fast   +0.060     +0.060      14,576 +0.001     -0.094 ``axil_wready``
base       shift setup, slow  +24.157    +24.201     31     -0.049     -0.062
base       shift hold, fast   +0.060     +0.060      14,584 +0.001     -0.094 ``axil_wready``
``quad``   func  setup, slow  +0.044     +0.123      88     -0.065     -0.269 ``axil_wready``
``quad``   func  hold, fast   +0.063     +0.064      15,388 +0.001     -0.082 ``drain_tuser[12]``
``quad``   shift setup, slow  +23.308    +23.353     34     -0.051     -0.073
``quad``   shift hold, fast   +0.063     +0.064      15,469 +0.001     -0.121 ``scan_out[0]``
========== ===== ============ ========== =========== ====== ========== ======================

The tolerance is stated on the worst endpoint of each check: the flow's setup lies 0 to 0.08 ns below sign-off's, and its hold within 0.01 ns of it. Both revisions meet it. The widest gaps are at output ports timed against a reference register: there the flow's timer takes the reference register's clock arrival with the early derate and sign-off's with the late one, so the flow is pessimistic by about 0.26 ns on those ports. That was left as it is.

Repair margins
--------------

Both revisions take the same margins for the repair after routing, set in ``flow/layout.mk``: 0.05 ns of setup and 0.03 ns of hold. The setup margin covers the nets that the repair routes again, and the flow's own setup is pessimistic by the gap above. The hold margin is smaller than the 0.05 ns of the earlier stages because the flow's hold after routing equals sign-off's. The router pads a further 106 (base) endpoints that meet hold narrowly, by its own rule for coupling.

Port buffers
------------

Each port that switches now gets its buffer at placement, at its pin, ahead of the slew and load repair, which sizes it for the wire it drives. The clock tree, global routing and the repairs then see the ports' wires. The test inputs are held by case analysis in the functional constraints, and the buffering passes over held ports, so they are freed for it. The repair after routing no longer buffers ports.

============================================ ================= ================= =================
Item                                         Base, record 003  Base, trial       ``quad``, trial
============================================ ================= ================= =================
Port buffers at placement                    0                 500               500
Port buffers after routing                   358               0                 0
Cells resized after routing                  52                34                16
Buffers for slew and load after routing      3                 8                 2
Hold buffers after routing                   332               109               86
Nets routed again after the repair           1,491             278               235
============================================ ================= ================= =================

The ``link3_valid`` input, which failed ``quad``'s first sign-off through an ``sg13g2_buf_1`` placed after routing, is now driven by an ``sg13g2_buf_2`` at its pin in ``quad``.

At placement and global routing the change was judged on the base before routing. The figures below are the flow's, before from records 002 and 003 and after from the whole run of record 007 (the trial layouts gave the same).

============================================ ===================== =====================
Base                                         Before                After
============================================ ===================== =====================
Setup after detailed placement (ideal clock) -0.119 ns             -0.254 ns
Setup and hold after global routing          +0.039, +0.041 ns     +0.110, +0.026 ns
Global-route overflow (tracks, gcell edges)  10,812 on 6,386       13,146 on 4,844
Detailed route, first pass                   16,012                18,208
Detailed route, last pass                    21 (notch pins)       0
============================================ ===================== =====================

The overflow grew by a fifth while it gathered on fewer edges, in the same three places as before (east end of the lower matrix channel, the column gap beside the back-to-back image rows, the west strip beside the matrix channels), and the detailed router closed it. ``quad`` reads 11,507 tracks on 4,954 edges, against 9,788 on 4,688 before.

Notch pins
----------

The 21 markers were shorts between each scan-position pin and an obstruction with no name. A polygonal die brings obstructions of its own over the area outside the polygon, flush with the notch's edge, on every layer, and the router counts a pin that touches one as a short. The floorplan now removes that obstruction on the pin layer (Metal3) and starts each layer's own notch obstruction one minimum spacing off the edge, so no wire can enter the notch and the pins stay on the edge. The router's count is 0 after detailed routing, after the repair and at the final check, in both revisions.

Utilization
-----------

============================ =============== ===============
Item                         Base            ``quad``
============================ =============== ===============
Placed cell area (um2)       718,760         752,094
Placeable area (um2)         1,451,384       1,451,384
Utilization, placed          49.5%           51.8%
Expected                     50%, within 1   52%, within 1
============================ =============== ===============

The placed cell area of ``quad`` is 4.6% above the base's, against 5.8% more logic at synthesis, because scan flops, tie cells and buffers are common to both. The specification's expected figure for ``quad`` was 54%, from a first estimate of 8% more logic, and is now 52%, from the measured growth. The floorplan check passes on both, and the pending row for ``quad`` was removed.

Other findings
--------------

* The four-state reset check on netlists had failed on ``dap_projector has no parameter NUM_ELEMENTS``; the bench names the element count only when it differs from the netlist's since commit 15c03c9. ``make signoff`` now also runs it on the final netlist of each revision, and on a copy with the reset of the AXI4-Lite write response register tied off, which fails (166 findings, ``axil_bvalid is unknown``).
* Equivalence is now also proved on the final netlist of each revision (``make eq-final``).
* ``build/layout_quad`` of the earlier working tree held a layout of the base netlist. Its synthesis file list named ``rtl/`` and not the patched copy, and nothing failed because the stages went by dates and the hand-off had no read-back. The quad equivalence on its final netlist and the hand-off read-back now fail on such a mix.
* The abstract blocked TopMetal2 over the whole block and every layer over the notch. It now blocks the layers in use over the L-shaped outline only, with ``OVERLAP`` rectangles for the outline, and is the same for both revisions.
