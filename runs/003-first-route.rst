First detailed route, repair after routing and the GDS
======================================================

``make layout layout-report`` took the placed and globally routed database of the first placement (netlist of the first synthesis) through detailed routing (``12_detail_route``), one repair after routing (``12_1_eco``), filler cells (``13_fill``) and the final files: ``final.odb``, ``final.def``, ``final.v``, ``final.gds`` and ``final.png`` in ``build/layout``. A rebuild from ``1_setup`` gave the same DEF and netlist byte for byte, and took 130 s on 8 threads with every report and both pictures. Sign-off was run on the result for placement, macros, grid, routing, antenna, corners, parasitics, slack, clocks, electrical, drc and lvs. Figures marked as the router's are the flow's own reports. The others are sign-off's.

Global routing
--------------

Global routing was left as run 002 left it: 10,812 tracks of overflow on 6,386 gcell edges, all with free tracks. The congestion map shows the three crowded places that run 002 names, and the overflow there is 1 to 12 tracks against the adjusted capacity, which holds back 65% of Metal2 and half of Metal3 for the detailed router. Detailed routing was therefore tried before any change, and it closed, so no layer adjustment, blockage or padding was added.

Detailed routing
----------------

================================ =============================================
Item                             Router's figure
================================ =============================================
First pass                       16,012 violations (11,145 shorts on Metal2)
Second and later passes          0
Antennas                         442 nets bridged (457 jumpers), 4 diodes
Left at the end                  21 (see below)
Wire                             4.33 m, 295,914 vias, 26% off the tracks
Time                             16 s for the route, 8 threads
================================ =============================================

The 21 markers left are the scan-position pins ``pos_pixel[19:0]`` and ``pos_valid``. The router counts the edge where each Metal3 pin meets the die's notch as a short against an obstruction, and no wire can change that. Sign-off's routing check reads no violation there, and the DRC deck finds none, so they stand as the router's own count. A bare rule check of the final DEF in a fresh session shows eight further markers on single nets at the checker's tile edges, which sign-off leaves out.

Timing after routing
--------------------

The first routed database was timed with the rules' nominal capacitance and looked clean after a repair (setup +0.47 ns, hold +0.05 ns). Sign-off then failed it:

* setup at the slow corner, -0.050 ns on two endpoints, ``u_merge.slot_host_wdata[15]`` to ``u_image[2].u_lane.g_element[1].sum[15]``. The host write data crosses the die through a chain of ``sg13g2_inv_1`` and ``sg13g2_buf_1`` cells that drive 100 to 270 fF each, with slews up to 1.18 ns.
* hold in shift mode at the fast corner, -0.036 ns on two endpoints, ``scan_in[2]`` to the scan input of ``g_link[0].u_link_rx.g_entry[6].data[8]``.
* slew at the slow corner on 18 pins of a reset branch into ``u_matrix_fetch.matrix_q``, up to 3.15 ns against 2.51 ns.
* 151 ports meet logic with no buffer between.

Sign-off extracts the slow corner with the rules' capacitance times 1.12 and the fast corner times 0.88, and the flow did not. Long wire-dominated paths lost about 0.7 ns to that. The shift paths from ``scan_in`` and the reset ports are held still by the functional constraints, so no repair had seen them. No stage of the flow buffered the ports.

The reports of routed stages and the repair now read the extracted parasitics scaled by those factors for each corner, and the repair times both modes at both corners in one session. A repair in shift mode alone was tried first: it put two hold buffers on ``u_regs.ready_enable`` to ``axil_wready``, which has 1.2 ns of budget in the functional mode, and left that output -0.002 ns short. With both modes loaded, hold repair keeps the other mode's setup. The repair buffers the ports, then repairs slew and load, setup and hold (margin 0.05 ns), and routes the 1,491 nets whose pins changed.

============================ ============ ============ ============ ============
Item                         Routed       First final  Final        Final
                             (router)     (sign-off)   (router)     (sign-off)
============================ ============ ============ ============ ============
Setup, slow (ns)             -0.106       -0.050       +0.131       +0.206
Setup TNS, slow (ns)         -0.350       -0.096       0            0
Output setup, slow (ns)      -0.106       +0.653       +0.243       +0.499
Hold, fast (ns)              +0.028       +0.060       +0.086       +0.063
Shift hold, fast (ns)        -0.006       -0.036       +0.086       +0.063
Slew or load over limit      not run      18 pins      not run      0
Ports without a buffer       not run      151          not run      0
Router violations            21           0            21           0
Antenna violations           0            0            0            0
============================ ============ ============ ============ ============

The router's columns are the worst over both clocks, from the flow's reports with the scaled parasitics. The worst output path is the AXI4-Lite ready outputs from ``u_regs.ready_enable`` in every column. The repair added 358 port buffers, 3 buffers and 50 resized cells for slew and load, 2 resized cells for setup and 332 hold buffers. Its route took 589 violations to 0 in one pass, and 13 nets got antenna bridges.

Final layout
------------

================================ =====================================
Item                             Figure
================================ =====================================
Placed cells (without fillers)   35,121 and 14 macros
Filler cells                     64,050 (fill cells only, no decap)
Cell area                        0.751 mm2, 51.7% of the placeable area
Signal wire                      4.32 m on Metal1 to Metal5, 300,462 vias
TopMetal1                        supply straps only, TopMetal2 empty
GDS                              99,185 cells, every one of the DEF's
                                 338,689 vias and 414,283 wire pieces found
================================ =====================================

The GDS is merged from the DEF, with the LEF files given by absolute path, and the kit's cell and SRAM GDS. The merge reads the result back and fails unless each placed cell, via, wire piece and port label of the DEF is in it, and no cell is empty but the SRAMs' known empty leaf cells. On the final GDS, sign-off's DRC (862 rules of the kit's deck, extra rules included) found no marker in 22 minutes, and its LVS compared 99,185 instances, 36,242 nets and 510 ports with no open, short or port fault in 10 minutes. Both found every shape of the database in the GDS. Placement, macros, grid, routing, antenna, corners, parasitics, slack, clocks and electrical passed as well.

============================== ==========
Step                           Wall time
============================== ==========
Detailed routing stage         17 s
Report with extraction         10 s
Repair and its route           12 s
Fillers and final files        3 s
GDS merge and its check        25 s
``make layout layout-report``  130 s
============================== ==========

Not checked
-----------

Sign-off's power, ir, sdc, constrained, exceptions and the function and logic checks were not run on this layout. Metal density was not checked, and no metal fill was added. The equivalence of ``final.v`` to the synthesized netlist was not proved here. The port buffers are added by the repair after routing, and they belong in the placement stage, where a rebuild would place them with the rest. The router's 21 markers at the notch pins remain in its own count.
