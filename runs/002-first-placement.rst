First placement and the sizes of the channels
=============================================

The layout stages were run through global routing with ``constraints/func.sdc``. Runs 1 to 7 in the first table used a synthesis of an earlier copy of the RTL (24,848 cells, 7,745 registers). The later runs, and every figure after that table, used the netlist of the first synthesis (24,605 cells, 7,775 registers). Each run below took about a minute on 8 threads. Congestion is judged at global routing, against the capacity left after the flow's layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5).

Placed size
-----------

Scan flops (7,775 at 63.5 um2 in place of 49.0 um2), 1,924 tie cells that hold the memories' BIST inputs low, one beside each pin, and the buffers of placement and repair bring the standard cells to 0.711 mm2 after detailed placement, 29% above the 0.55 mm2 of the plan. The outline grows with it: at 50% the placeable area is about 1.42 mm2, and the core about 3.72 mm2. The placed design holds 32,357 instances, and 34,424 after the clock tree and the repairs at global routing.

Arrangement
-----------

A first arrangement with a 130 um column gap and no unit placement left the gap, the corridor above it and both ends of the lower matrix channel over capacity: 22,869 tracks on 2.9% of the die. Most of the nets across the gap beside the back-to-back image rows were lane data on its way to ``image_ctrl``, the drain sums, whose buffers the placer had put in the gap, and the ``scan_en`` tree. The runs then changed one thing at a time.

==== ====== ===== ======== ====== ======= ======= =========================== ============ ================ =================
Run  West   Gap   Corridor East   Matrix  Calib   Unit placement              Utilization  Overflow         Over 100%
==== ====== ===== ======== ====== ======= ======= =========================== ============ ================ =================
1    160    130   130      185    60      80      none                        50.0%        22,869           2.9%
2    130    200   200      170    60      80      none                        47.2%        9,376            0.6%
3    165    150   150      180    80      80      links, drain fenced         46.6%        11,481           1.2%
4    150    200   200      160    70      80      fenced, gap held to 50%     45.4%        15,936           1.8%
5    150    200   200      160    70      80      fenced                      45.2%        6,645            0.4%
6    90     200   130      160    70      80      fenced, west column offset  50.2%        39,166           5.1%
7    120    200   200      150    60      70      fenced                      49.2%        10,547           0.9%
==== ====== ===== ======== ====== ======= ======= =========================== ============ ================ =================

Widths are in microns: the west strip to the west image column, the gap between the image columns, the corridor between the west arm's column and the notch, the east strip from the east image column, and the matrix and calibration channels between macro edges. The image channels are 130 um (133.7 um on the row grid) in every run. Holding the gap's density down pushed the control logic into the mouths of the channels, and narrowing the corridor below the gap moved the overflow into the corridor and the west strip, so both were dropped.

Run 7 was carried through the clock tree. With the fences kept, the clock and hold buffers of the link FIFOs were legalized outside the west strip, and global routing stopped: 917 nets had to leave the lower matrix channel through its two ends, across 392 tracks. The fences now steer global placement only and are lifted before detailed placement. Two further runs put ``ctrl_regs`` into the east fence, with the gap at 170 and 200 um and a 200 um east strip. Both doubled the overflow after the tree (22,215 and 22,158 tracks), because its buses then cross the south arm, so ``ctrl_regs`` is placed freely and settles in the gap.

============================== ============================== ==============================
Stage                          Overflow                       Over 100%
============================== ============================== ==============================
Detailed placement             10,313                         0.9%
Clock tree                     10,758                         1.1%
Global routing                 10,812 on 6,386 gcell edges    all have free tracks
============================== ============================== ==============================

At global routing the router reported that every crowded edge still had free tracks, because it routes the upper layers off the track grid where they are short. The crowded places left are the east end of the lower matrix channel, the gap beside the back-to-back image rows and the west strip beside the matrix channels. Detailed routing has not been run.

Outline
-------

The die is 2,059.2 by 2,509.9 um with a notch of 934.6 by 1,409.9 um (25.5% of the bounding box). The core is 3.754 mm2 and the placeable area 1.451 mm2, which the placed cells fill to 49.0%.

Timing
------

Slack in ns, setup at the slow corner and hold at the fast corner, with parasitics estimated from placement or from the global routes.

=================== ============ ============ ============ ============
Stage               clk_core     clk_core     clk_bus      clk_bus
                    setup        hold         setup        hold
=================== ============ ============ ============ ============
Detailed placement  -0.116       -0.258       -0.119       0.113
Clock tree          0.725        0.037        0.392        0.050
Global routing      0.585        0.041        0.039        0.057
=================== ============ ============ ============ ============

Before the tree the worst setup path is a read of ``u_matrix[3]`` into ``u_matrix_fetch.matrix_q`` (6.76 ns in the macro and 1 ns of wire), and the hold misses are all ``A_DIN`` and ``A_BM`` of the image macros. The ``clk_bus`` misses are the AXI4-Lite ready outputs, driven from ``u_regs.ready_enable`` in the core domain. After global routing the worst ``clk_bus`` paths are still those outputs (+0.039 ns), and the worst ``clk_core`` endpoints are the merge's slot registers (+0.59 ns).

Clock tree
----------

============ ============ ============
Tree         Slow (ns)    Fast (ns)
============ ============ ============
clk_core     2.502        1.163
clk_bus      2.530        1.167
memories     1.364        0.677
============ ============ ============

The register tree of ``clk_core`` has 1,742 buffers for 7,677 sinks, leaves of 8 at most and 186 ps of skew. The memories' clock pins run 1.14 ns ahead of the registers at the slow corner and 0.49 ns ahead at the fast corner. The ``clk_bus`` tree is delayed at its root to within 0.03 ns of the core registers at both corners. Hold repair added 280 buffers after the tree and 491 at global routing, most of them on the shift paths into the scan inputs.

Power grid
----------

With every net toggling in a fifth of the cycles (an estimate, 111 mW at the slow corner) and the chip feeding each TopMetal1 strap every 100 um, the static drop is 2.38% on VDD and 1.14% on VSS, against 3%. The worst VDD drop lies among the link FIFOs in the west strip.

Not checked
-----------

Detailed routing, extraction and sign-off timing have not been run. The equivalence check was not run on the placed netlist. The drop figures rest on the assumed activity, not on the workload.
