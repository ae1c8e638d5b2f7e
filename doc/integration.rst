Integration notes
=================

The projector (``dap_projector``) is a flat hard block in IHP SG13G2 with an L-shaped outline. The chip's encoder and timing block sits in the notch in its northeast corner, beside its pads, and drives the scan position into the notch's upright edge. Two revisions are delivered, the base revision and revision ``quad``. They have the same outline, pins, macro places and power grid (``flow/same_floorplan.py`` compares the final DEFs of both), so the chip takes either one in the same place. They differ only inside, as described under `Revisions`_. A derivative of the base revision for 12 elements, for another chip, has an outline and views of its own (`Derivative of 12 elements`_).

Each revision is delivered in two speed grades, 118 MHz and 130 MHz. Both grades of a revision are signed off on one layout, which is built for 130 MHz, so they share every view but the functional constraints and the sign-off report.

The measured figures in the tables below (clock insertion delay, scan chains, sign-off slack, supply drop) are generated into ``integration_figures.rst`` by ``flow/integration_figures.py`` from the final layouts of both revisions and their sign-off reports, by ``make integration-figures``. `Source of the figures`_ names the layouts and runs that made them.


Outline
-------

The outline was frozen at RTL freeze and is the same in both revisions, and sign-off holds the die area of each to 5,168,300 to 5,168,500 um2 (bounding box). The origin is the lower-left corner of the die, which is also the origin of the abstract (``FOREIGN dap_projector 0 0``). The polygon below is the ``DIEAREA`` of the final DEF, vertex by vertex.

====== ============ ============
Vertex x (um)       y (um)
====== ============ ============
1      0            0
2      0            2,509.92
3      1,124.64     2,509.92
4      1,124.64     1,099.98
5      2,059.20     1,099.98
6      2,059.20     0
====== ============ ============

============================ =========================================== ===============
Item                         Extent (um)                                 Area (um2)
============================ =========================================== ===============
Bounding box                 2,059.20 by 2,509.92                        5,168,427
Notch (northeast)            x 1,124.64 to 2,059.20, y 1,099.98 to       1,317,674
                             2,509.92, that is 934.56 by 1,409.94
L-shaped die                 south arm 2,059.20 by 1,099.98, west arm    3,850,754
                             1,124.64 by 1,409.94 above it
============================ =========================================== ===============

Nothing of the block lies in the notch, neither cells nor wires nor straps. Cell rows keep 10.08 um from the upright edges (west, east and the notch's) and 11.34 um from the horizontal ones. Pins lie on the die edge.


Ports
-----

================= ============================ ==================================== ====== ========= ========== ============
Interface         Ports                        Edge and position (um)               Pins   Layer     Clock      Budget
================= ============================ ==================================== ====== ========= ========== ============
Event links       ``link0_*`` to ``link3_*``   west, y 635.88 to 2,467.08, link0    264    Metal3    clk_core   3.8 ns
                                               lowest, 66 pins each
Scan position     ``pos_pixel``, ``pos_valid`` notch upright edge (x 1,124.64),     21     Metal3    clk_core   4.2 ns in
                                               y 1,120.14 to 1,170.54
Drain stream      ``drain_*``                  east, y 441.84 to 514.08             87     Metal3    clk_core   3.4 ns
Control           ``axil_*``                   east, y 1,002.96 to 1,097.88         114    Metal3    clk_bus    6.8 ns
Clocks            ``clk_core``, ``clk_bus``    south, x 956.16 and 1,104.00         2      Metal4
Resets            ``rst_core_n``,              south, x 1,090.56 and 1,103.04       2      Metal4    none
                  ``rst_bus_n``
Test              ``scan_en``, ``test_mode``,  south, x 926.40 to 1,101.12          18     Metal4    shift      10 ns
                  ``scan_in``, ``scan_out``
Supply            ``VDD``, ``VSS``             20 TopMetal1 straps each, see        2      TopMetal1
                                               `Power`_
================= ============================ ==================================== ====== ========= ========== ============

Signal pins are 0.72 by 0.20 um rectangles on the edge, long side across it. The budget is the external delay that the block allows for each direction of the interface in functional mode (shift mode for the test ports), counted from the mean clock arrival at the block's registers as described under `Clocks`_. The budgets are the same in nanoseconds at both speed grades. The block is timed with each input driven as by an ``sg13g2_buf_4`` and each output loaded with 20 fF. The reset ports are asynchronous. Inside the block, each reaches the first stage of its synchronizer within one period of its clock. The signals and registers are specified in the interface specification.


Clocks
------

The speed grade sets the periods of both clocks. Each grade has its own functional constraints in the hand-off views, one file for each corner with the period written in, and the shift constraints are common to both.

========= ============== ============== ============================ ==================================================
Grade     ``clk_core``   ``clk_bus``    Constraints                  Sign-off configurations (base, ``quad``)
========= ============== ============== ============================ ==================================================
118 MHz   8.474 ns       16.948 ns      ``func_118_CORNER.sdc``      ``dap_projector``, ``dap_projector_quad``
130 MHz   7.692 ns       15.384 ns      ``func_130_CORNER.sdc``      ``dap_projector_130``, ``dap_projector_quad_130``
========= ============== ============== ============================ ==================================================

``clk_bus`` must be ``clk_core`` divided by two in the chip's clock generator, with its rising edges aligned to those of ``clk_core`` at the block's two clock ports, because the block times the paths between the two domains as synchronous and has no synchronizer on them. Inside the block, a delay at the root of the ``clk_bus`` tree brings its registers level with the ``clk_core`` registers. Both clocks must run whenever either reset is asserted. In shift mode the tester's 25 MHz clock drives both clock ports.

The block is timed with both ports exactly aligned, so the skew of each ``clk_bus`` edge against ``clk_core`` must stay within the limits below, which the timing models cannot check because the paths between the two domains lie inside the block. A late edge takes its skew from the setup and recovery slack of the paths that it launches into ``clk_core``, the clear pins behind the port reset latch ``u_port_reset`` among them, and from the hold slack of the paths that it captures from ``clk_core``, and an early edge from the hold and removal slack of the first and the setup slack of the second, so each limit is the least such slack on the three delivered layouts at either grade, with the constraints' clock uncertainty kept (``make clock-skew``).

============= ========= ========== ========== ==============================================================================
``clk_bus``   Corner    Direction  Skew at    Set by
edge                               most (ns)
============= ========= ========== ========== ==============================================================================
rising        slow      late       0.436      setup, ``u_axil.access_addr`` to ``u_regs.access_rdata`` (``e12``, 130 MHz)
rising        slow      early      0.724      hold, ``u_axil.access_addr`` to ``u_regs.host_row`` (``e12``)
rising        fast      late       0.248      hold, ``u_regs.core_active`` to ``u_axil.arready_held`` (``e12``)
rising        fast      early      0.285      hold, ``u_axil.access_addr`` to ``u_regs.host_row`` (``e12``)
falling       slow      late       0.310      hold of ``u_port_reset/D`` at its closing edge (``quad``)
falling       slow      early      6.390      ``u_port_reset/D`` before its closing edge (``quad``, 130 MHz)
falling       fast      late       0.058      hold of ``u_port_reset/D`` at its closing edge (base)
falling       fast      early      7.030      ``u_port_reset/D`` before its closing edge (``quad``, 130 MHz)
============= ========= ========== ========== ==============================================================================

The ``clk_core`` port feeds four trees: one to the registers and, since release 1.6, three to the 14 SRAM clock pins (``A_CLK``), one for the image macros, one for ``u_last`` and one for the other table macros. The SRAM trees run ahead of the registers by design, which covers the macros' input hold and serves their reads. Each is padded to its lead over the registers' mean arrival at one corner: the image macros 0.70 ns and ``u_last`` 0.58 ns at the fast corner, the table macros 1.15 ns at the slow one (the design specification's memory clock plan). The leads concern only the block's own timing, and the chip sees them only as the shortest clock tree path of the Liberty model (below). The registers that take or drive a data port lie within a window about their clock's mean arrival, from -0.10 to +0.20 ns at the slow corner for those that take an input and from -0.20 to +0.10 ns for those that drive an output, so the mean in the tables below is the arrival at every port register within that window. ``make clock-plan`` measures both on every final layout. Both revisions' register trees, of ``clk_core`` and of ``clk_bus``, are built to one insertion target, a mean register arrival of 2.90 ns at the slow corner and 1.27 ns at the fast one. The flow pads each tree's root to it after routing, on the extracted wires, and ``make clock-agreement`` fails if the two revisions' means differ by more than 50 ps at any corner. Both grades share the trees, so the figures below hold for either. The insertion delays are measured on the final layout of each revision by ``flow/clock_insertion.tcl``, one corner in a session of its own, with that corner's Liberty and extracted parasitics and propagated clocks. The arrival at each pin is taken midway between its early and late arrival under the 5% derate, as the block's constraints take it.

.. include:: integration_figures.rst
   :start-after: .. figures: clocks
   :end-before: .. figures: end clocks

``make clock-plan`` measured the figures below on the final layouts of release 1.8 (run record 029), whose base and ``quad`` layouts are release 1.6's. Each lead is measured from the registers' mean arrival as it came out, and the ``A_DIN`` hold is taken before the first repair after routing. The windows are the design specification's memory clock plan and port register window.

================================================ =============================== ============================================= =================== =================== =================
Figure (ns)                                      Target                          Window                                        Base                ``quad``            ``e12``
================================================ =============================== ============================================= =================== =================== =================
Image macros' lead, fast corner                  0.70 (latest)                   0.64 to 0.85                                  0.694 to 0.708      0.698 to 0.745      0.687 to 0.702
Image macros' lead, slow corner                  follows                         1.40 to 2.00                                  1.533 to 1.560      1.597 to 1.688      1.573 to 1.603
``u_last``'s lead, fast and slow                 0.58 fast                       0.55 to 0.75, 1.10 to 1.90                    0.586, 1.334        0.583, 1.346        0.581, 1.369
Table macros' lead, slow corner                  1.15 (latest)                   1.10 to 1.50                                  1.138 to 1.214      1.151 to 1.230      1.176 to 1.257
Table macros' lead, fast corner                  follows                         0.35 to 0.65                                  0.506 to 0.541      0.509 to 0.545      0.471 to 0.530
Worst ``A_DIN`` hold before repair, image macros at least +0.10                                                                +0.300 (image 6)    +0.324 (image 6)    +0.284 (image 5)
Worst ``A_DIN`` hold before repair, every macro  at least +0.10                                                                +0.193 (``u_last``) +0.222 (``u_last``) +0.228 (matrix 0)
Port registers from the mean, slow corner        window                          inputs -0.10 to +0.20, outputs -0.20 to +0.10 -0.069 to +0.079    -0.074 to +0.083    -0.076 to +0.069
Port registers from the mean, fast corner        window                          inputs -0.15 to +0.10, outputs -0.10 to +0.15 -0.042 to +0.023    -0.064 to +0.042    -0.051 to +0.023
================================================ =============================== ============================================= =================== =================== =================

Every port budget counts from the mean arrival of its clock at the block's registers (the ``clk_core`` or ``clk_bus`` mean in the tables), not from the clock port. The chip must therefore deliver each clock to the block's port earlier, by that mean, than to its own registers that exchange data with the block, at each corner, so that both ends of every interface are clocked together. The Liberty model of each corner gives only the shortest and longest path from each clock port to a clock pin (as minimum and maximum clock tree paths, the SRAM tree included), so the target is taken from the means in the tables. Where the chip's registers are clocked d later than the block's mean, d is taken from every input budget and added to every output budget, and the chip's shortest paths from the block's outputs must cover d for hold. Where they are clocked d earlier, the reverse holds, and the chip's shortest paths into the block's inputs must cover d. The chip balances its clocks once, to the figures of the table of mean register arrival for the chip, and then takes either revision at either grade. Each revision lies within the tolerance given there. The means of release 1.4's changed layouts differ from those of release 1.3 by up to 3 ps (``clk_core`` at the slow corner, 2.917 against 2.914 ns), and those of ``clk_bus`` by less than 1 ps, so a chip balanced for release 1.3 takes release 1.4 as it is. The means of release 1.5 differ from those of release 1.4's changed layouts by up to 29 ps (``clk_bus`` at the slow corner, 2.896 against 2.925 ns, and ``clk_core`` at the fast corner, 1.284 against 1.254 ns), so a chip balanced for release 1.4 must allow for that or balance again. Release 1.3's means differ from those of release 1.2 by up to 41 ps (``clk_core`` at the fast corner, 1.253 against 1.294 ns), so a chip balanced for release 1.2 must allow for that or balance again.

``make handoff`` checks this on the views, once for each grade. It links each revision's timing model alone in a small top (``tests/model_top``), clocks the top's registers at the block's mean register arrival measured on the hand-off netlist and parasitics, and applies the periods and port budgets of the grade's limits. Setup is checked at the slow corner and hold at the fast one, and the worst slack of each interface is printed. The same check with the top's registers clocked at the clock port must fail hold on the link inputs, which shows the alignment that the chip must provide.

The worst slack that sign-off found inside the block in functional mode is given below for each revision and grade. Since release 1.5 the worst setup slack is that of the data pin of ``u_port_reset``, the latch on ``clk_bus`` that passes the core reset to the AXI4-Lite port. A reset that asserts at a bus edge arrives while the latch is open and borrows time from it, so its setup slack is zero by construction, and the path continues from the latch to the ready outputs, which meet with more than 5.8 ns to spare at 130 MHz. The worst register setup slack at 130 MHz in the flow's own timing of the final layouts is +0.245 ns in the base, +0.126 ns in ``quad`` and +0.240 ns in the derivative.

.. include:: integration_figures.rst
   :start-after: .. figures: timing
   :end-before: .. figures: end timing


Resets
------

``rst_core_n`` and ``rst_bus_n`` are active low and may be asserted and released at any time, independently of each other and of the clocks. Each is synchronized inside the block by a two-flop synchronizer in its own clock domain, assertion and release alike, so the block reacts two clock edges after a change.

============== ========= =============================================== =========================================
Port           Domain    Minimum low time                                While low
============== ========= =============================================== =========================================
``rst_core_n`` clk_core  16 ``clk_bus`` cycles (32 ``clk_core`` cycles)  links and drain accept no transfer, AXI4-Lite
                                                                         ready outputs low
``rst_bus_n``  clk_bus   16 ``clk_bus`` cycles (32 ``clk_core`` cycles)  AXI4-Lite ready outputs low
============== ========= =============================================== =========================================

A core reset empties the event path, stops the scan, clears the counters and ends any AXI4-Lite access in progress with SLVERR. A bus reset returns the AXI4-Lite slave to idle and leaves the scan running. Once both ports are high, the slave accepts an access presented in any later bus cycle. In shift mode, ``test_mode`` takes both ports past their synchronizers to the registers' reset pins.


Power
-----

The supply pins are the vertical TopMetal1 straps of VDD and VSS. The grid is built by ``flow/grid.tcl`` and is the same in both revisions.

=========== =========== ========== ============================= =================================================
Layer       Direction   Width (um) Pitch (um)                    Extent
=========== =========== ========== ============================= =================================================
Metal1      horizontal  0.44       every cell row (3.78)         rails of the standard-cell rows
Metal5      horizontal  2.0        20 for each net, VDD and VSS  over the 14 macros, across their Metal4 supply
                                   10 apart                      pins, with vias to Metal4 and TopMetal1
TopMetal1   vertical    3.2        100.8 for each net, VDD and   20 straps of each net, VDD first at x = 35.28,
                                   VSS 50.4 apart                VSS at 85.68 (centres); full height in the west
                                                                 arm, to the top of the south arm east of it
=========== =========== ========== ============================= =================================================

There is no ring, and nothing of the block is drawn on TopMetal2, which belongs to the chip. The SRAMs' ``VDDARRAY!`` is joined to VDD inside the block, so the block has one supply.

The chip must feed the block through horizontal TopMetal2 straps of VDD and VSS that cross the TopMetal1 straps at a pitch of 100 um or less, connected by vias at every crossing with a strap of the same net. The static drop analysis of sign-off assumes exactly this. Its ideal sources sit on every TopMetal1 strap at y = 50, 150, ... 2,450 um wherever the strap runs, 374 points on each net, as ``signoff/power_sources.py`` writes them from the final DEF into ``signoff/power_sources.toml``. The analysis was made with these positions only. Straps at the same pitch with another offset leave every point of a TopMetal1 strap within 50 um of a feed, as here, but were not analysed.

The block's share of the static drop is 3% of the supply on each rail (36 mV at 1.20 V), measured from these feed points to the cell rails. The chip's own drop down to the feed points adds to it, so the chip must keep that part within what its budget leaves for a cell in this block.

.. include:: integration_figures.rst
   :start-after: .. figures: supply
   :end-before: .. figures: end supply


Routing layers and the abstract
-------------------------------

The block routes signals on Metal1 to Metal5 and draws its supply straps on Metal5 and TopMetal1. The chip may route and strap over the block on TopMetal2 only.

The abstract (``dap_projector.lef``) is written by ``flow/handoff.tcl`` with ``write_abstract_lef -bloat_occupied_layers`` and is then cut to the outline by ``flow/abstract_outline.py``. It is the same for both revisions (``make handoff`` compares them). It holds:

* the macro ``dap_projector``, class ``BLOCK``, ``SIZE 2059.2 BY 2509.92``, which is the bounding box,
* two ``OVERLAP`` rectangles that describe the L-shaped outline, the south arm (0, 0 to 2,059.2, 1,099.98) and the west arm above it (0, 1,099.98 to 1,124.64, 2,509.92),
* 508 signal pins, 486 on Metal3 and 22 on Metal4, with their antenna figures,
* ``VDD`` and ``VSS`` as 20 TopMetal1 rectangles each, the straps of `Power`_,
* obstructions over the L-shaped outline (the same two rectangles) on GatPoly, Metal1 to Metal5, TopMetal1 and the technology's placeholder layers ``LOCKED``, ``LOCKED1`` and ``LOCKED2``.

Nothing of the abstract lies in the notch, and TopMetal2 carries no obstruction, so the chip can place the encoder and timing block in the notch, route to the scan-position pins from it, and strap over the block on TopMetal2. The signal pins lie on the die edge within the obstructions of their layer, and the chip reaches them from outside the outline.


Metal fill
----------

The block's GDS contains filler cells in its rows but no metal, Activ or GatPoly fill, and its density was not checked against the kit's rules. The chip's fill run covers the block.

The 14 SRAM macros draw their own metal up to Metal4 (the kit's datasheets of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and ``RM_IHPSG13_1P_512x32_c2_bm_bist``, section Physical Layout), and the kit's LEF of each macro obstructs Metal1 and Metal3 over the whole macro and Metal2 and Metal4 by their drawn shapes (its ``OBS`` section). The macros' GDS carries no no-fill marking layer, so the chip's fill run must keep its Activ, GatPoly and Metal1 to Metal4 fill out of the macro outlines below. The datasheets name no restriction above Metal4, so fill on Metal5 and the top metals over the macros is limited only by the kit's spacing to the block's straps and wires.

=========================================== ========================= =========================
Macros                                      Lower left (um)           Upper right (um)
=========================================== ========================= =========================
``u_image[0]``                              130.08, 22.68             914.56, 214.02
``u_image[1]``                              130.08, 347.76            914.56, 539.10
``u_image[4]``                              130.08, 559.44            914.56, 750.78
``u_image[5]``                              130.08, 884.52            914.56, 1,075.86
``u_image[2]``                              1,114.56, 22.68           1,899.04, 214.02
``u_image[3]``                              1,114.56, 347.76          1,899.04, 539.10
``u_image[6]``                              1,114.56, 559.44          1,899.04, 750.78
``u_image[7]``                              1,114.56, 884.52          1,899.04, 1,075.86
``u_matrix[0]``                             130.08, 1,099.98          914.56, 1,291.32
``u_matrix[1]``                             130.08, 1,353.24          914.56, 1,544.58
``u_matrix[2]``                             130.08, 1,564.92          914.56, 1,756.26
``u_matrix[3]``                             130.08, 1,818.18          914.56, 2,009.52
``u_cal``                                   130.08, 2,029.86          914.56, 2,221.20
``u_last`` (512x32 macro)                   497.92, 2,294.46          914.56, 2,485.80
=========================================== ========================= =========================

The other 13 macros are ``RM_IHPSG13_1P_512x64_c2_bm_bist``. In the netlist the instances are ``u_image[k].u_sram.u_macro``, ``u_matrix[m].u_sram.u_macro``, ``u_cal.u_macro`` and ``u_last.u_macro``.


Test
----

Full scan runs through eight chains, from ``scan_in[k]`` to ``scan_out[k]``. In shift mode ``scan_en`` and ``test_mode`` are both 1, and both clock ports carry the tester's 25 MHz clock. In functional mode both must be held at 0, and ``scan_out`` then carries no meaning. Each chain keeps to one clock and needs no lockup latch. The SRAMs are not in the chains, and their contents are unknown after scan test. The lengths below are those that the stitching stage of each revision reports.

.. include:: integration_figures.rst
   :start-after: .. figures: scan
   :end-before: .. figures: end scan


Revisions
---------

The two revisions have the same ports, pins, register map and tables. Revision ``quad`` only changes the calibration arithmetic inside the block: it adds a per-pad quadratic term, a signed coefficient in bits [47:32] of the calibration row times the energy squared, in one more pipeline stage. Software tells the revisions apart by the ``ID`` register.

====================================== ======================= =========================
Item                                   Base                    ``quad``
====================================== ======================= =========================
``ID`` bits [11:8]                     0                       1
Calibration row bits [47:32]           ignored                 quadratic coefficient
Link register to image write, alone    12 core cycles          13 core cycles
Clock trees, scan chains, timing       built on the base       built on the ``quad``
models                                 netlist                 netlist
====================================== ======================= =========================

The port budgets, constraints and limits of a grade are the same for both, and so are the mean register arrivals of both clocks within the tolerance of the clock tables, so the chip's clock balance serves either revision. Each revision's tree is built on its own netlist, so the spread of the arrivals and the SRAM tree differ.

Derivative of 12 elements
-------------------------

The derivative ``e12`` is the base revision built for 12 elements, for a chip of its own. Its ports, register map, interfaces, budgets, grades, resets and host duties are those of the base, and software tells it apart by ``ID`` bits [7:0], which read 12. Its outline, pins, macros, grid, clock insertion and views are its own, so it is not a drop-in for the 16-element block and is compared with neither revision. ``make handoff`` writes its views into ``build/handoff/dap_projector_e12/``, with the same file names and the same read-back and damaged copies as the base's, and ``make integration-figures`` writes its measured figures into ``integration_figures_e12.rst``.

====== ============ ============
Vertex x (um)       y (um)
====== ============ ============
1      0            0
2      0            2,082.78
3      1,124.64     2,082.78
4      1,124.64     895.86
5      2,059.20     895.86
6      2,059.20     0
====== ============ ============

The bounding box is 2,059.20 by 2,082.78 um (4,288,861 um2), the notch 934.56 by 1,186.92 um (1,109,247 um2, 25.9% of the box), and the L-shaped die 3,179,614 um2. The abstract's ``SIZE`` is the bounding box, and its two ``OVERLAP`` rectangles are the south arm (0, 0 to 2,059.20, 895.86) and the west arm above it (0, 895.86 to 1,124.64, 2,082.78).

================= ============================ ==================================== ====== =========
Interface         Ports                        Edge and position (um)               Pins   Layer
================= ============================ ==================================== ====== =========
Event links       ``link0_*`` to ``link3_*``   west, y 600.60 to 2,042.04, link0    264    Metal3
                                               lowest
Scan position     ``pos_pixel``, ``pos_valid`` notch upright edge (x 1,124.64),     21     Metal3
                                               y 916.02 to 966.42
Drain stream      ``drain_*``                  east, y 327.60 to 399.84             87     Metal3
Control           ``axil_*``                   east, y 798.84 to 893.76             114    Metal3
Clocks            ``clk_core``, ``clk_bus``    south, x 925.44 and 1,102.08         2      Metal4
Resets            ``rst_core_n``,              south, x 1,101.12 and 1,103.04       2      Metal4
                  ``rst_bus_n``
Test              ``scan_en``, ``test_mode``,  south, x 926.40 to 1,104.00          18     Metal4
                  ``scan_in``, ``scan_out``
Supply            ``VDD``, ``VSS``             20 TopMetal1 straps each              2      TopMetal1
================= ============================ ==================================== ====== =========

The pins keep the base's edges, layers and shapes, but not its positions, which the pin placer chose within each edge's region. The grid is the base's, with the TopMetal1 straps at the same x positions, and sign-off's drop analysis feeds them at y = 50, 150, ... 2,050 um, 312 points on each net (``signoff/power_sources_e12.toml``). The chip must feed the straps as it feeds the base's.

=========================================== ========================= =========================
Macros                                      Lower left (um)           Upper right (um)
=========================================== ========================= =========================
``u_image[0]``                              130.08, 22.68             914.56, 214.02
``u_image[1]``                              130.08, 347.76            914.56, 539.10
``u_image[4]``                              130.08, 559.44            914.56, 750.78
``u_image[2]``                              1,114.56, 22.68           1,899.04, 214.02
``u_image[3]``                              1,114.56, 347.76          1,899.04, 539.10
``u_image[5]``                              1,114.56, 559.44          1,899.04, 750.78
``u_matrix[0]``                             160.32, 895.86            944.80, 1,087.20
``u_matrix[1]``                             160.32, 1,149.12          944.80, 1,340.46
``u_matrix[2]``                             160.32, 1,360.80          944.80, 1,552.14
``u_cal``                                   160.32, 1,625.40          944.80, 1,816.74
``u_last`` (512x32 macro)                   528.16, 1,837.08          944.80, 2,028.42
=========================================== ========================= =========================

The derivative's register trees are built to their own insertion target, a mean register arrival of 2.72 ns at the slow corner and 1.22 ns at the fast one, below the base's 2.90 and 1.27 ns, and came out at 2.745 and 1.185 ns for ``clk_core``. The mean lies 0.03 ns above the slow target and 0.04 ns below the fast one, because the delay cells ahead of the root were chosen for the least miss at both corners. Its register tree's root lies 931 um into the die and is driven from a ``buf_16`` beside the clock port. The chip balances its clocks to the derivative's own means below, as the base's notes describe for the base. The memory trees follow the base's plan.

.. include:: integration_figures_e12.rst
   :start-after: .. figures: clocks
   :end-before: .. figures: end clocks

.. include:: integration_figures_e12.rst
   :start-after: .. figures: timing
   :end-before: .. figures: end timing

.. include:: integration_figures_e12.rst
   :start-after: .. figures: supply
   :end-before: .. figures: end supply

.. include:: integration_figures_e12.rst
   :start-after: .. figures: scan
   :end-before: .. figures: end scan

Sign-off puts the derivative's power at the typical corner on the workload run at 42.5 mW at 118 MHz and 46.8 mW at 130 MHz, against 46.9 and 51.6 mW for the base, with 23.9 mW of it in the macros at 118 MHz. It has the base's one supply and the same rules for feeding it.

What differs from the 16-element block for the chip team:

- six image macros and three matrix macros, 11 in all, and 12 element images of 32 bits;
- 12 elements in ``ID`` bits [7:0] and six drain beats for each pixel, as the interface specification gives them for an element count of 12, and SLVERR for host accesses to ``u_image[6]`` and ``u_image[7]`` or to ``u_matrix[3]``, which the derivative lacks;
- the outline, the pin positions, the macro places and the feed points above;
- its own clock insertion targets and views, signed off as ``dap_projector_e12`` and ``dap_projector_e12_130``.


Spare cells and metal-only changes
----------------------------------

Both revisions carry the same 492 spare cells in 41 clusters of 12, at the same places since release 1.3, with their inputs tied and their outputs open, for fixes in the metal and via layers alone. A cluster holds two inverters, a NAND2, a NOR2, an AOI21, an OAI21, an AOI22, a multiplexer, an XOR2, two buffers and the scan flop with reset that every register uses, with four low and one high tie cell. Clusters lie every 180 um along the lanes between and beside the macro columns, every 300 um along the west and east strips, one beside ``u_last``, and two per macro width in each channel, so that every register lies within 250 um of a cluster. The spares are fixed before global placement and kept out of the chains and of every repair. The derivative carries 37 clusters under the same rules, two of them beside ``u_last``, where its shorter west arm puts registers of the merge.

A late control fix needs the synchronized resets, the port reset, the access request and the decode of the control registers near the clusters of their loads. The cluster nearest each load must lie within 180 um, the lane pitch, of a pin of the net's tree (design specification, "Spare cells"). The floorplan check holds this rule and the register rule, and fails on damaged copies. On release 1.9's layouts the farthest figure is 125.1 um in the base and 110.5 um in ``quad``, both for the core reset, and 156.0 um in the derivative, for the decode of ``cmd_start`` in ``u_regs``. The farthest register lies 201.4 um from a cluster in the base, 199.7 um in ``quad`` (``u_image[k]``) and 201.4 um in the derivative (``u_calib``).

A change is made by ``make metal-eco ECO=NAME``, with ``ECO_REVISION=quad`` or ``ECO_REVISION=e12`` for the other layouts. It takes the RTL patch ``eco/metal/NAME.patch`` and the gates ``eco/metal/NAME.gates`` (``NAME_quad.gates`` for ``quad``, ``NAME_e12.gates`` for the derivative), maps each new gate to the nearest free spare of its function, or of a named cluster, and routes the changed nets again in Metal1 to Metal5. No cell is added, moved or resized, so the change leaves every layer below Metal1, the outline, pins, abstract and grid as they are. The GDS, netlist, parasitics and timing models of the changed block are handed off again, and the chip's base layers and floorplan need no change. The checks of a change and the gates file are described in the design specification under Metal-only changes. doc/images/layout_eco.png and layout_eco_quad.png show release 1.4's change on release 1.3's layouts.

The stage is qualified on release 1.6's layouts, which releases 1.7 and 1.8 delivered unchanged, and on release 1.8's layout of the derivative, with the trial ``flush_gate``, which is not delivered. It passes ``cmd_flush`` to the image controller only while the bus reset is inactive (``make eco-trial`` at commit 2df32ad, run records 025, 027 and 029). The trial was not run on release 1.9's layouts, because its patch and gates fit release 1.8's source and layouts only (eco/metal/README.rst), so the figures below are those of release 1.8.

====================================================================== ========================== ========================== ==========================
Check                                                                  Base                       ``quad``                   ``e12``
====================================================================== ========================== ========================== ==========================
Spares taken                                                           1 multiplexer (cluster 19) 1 multiplexer (cluster 18) 1 multiplexer (cluster 28)
Longest new net                                                        119.7 um                   102.3 um                   151.1 um
Layers below Metal1 against the release layout                         equal                      equal                      equal
Changed netlist against the patched source, through the placed netlist equivalent                 equivalent                 equivalent
Changed paths, setup at 130 and 118 MHz, hold (ns)                     +0.617, +1.399, +0.210     +2.021, +2.803, +0.218     +1.921, +2.703, +0.209
Routing after the change                                               0 DRC, 0 antenna           0 DRC, 0 antenna           0 DRC, 0 antenna
====================================================================== ========================== ========================== ==========================

The base's worst changed path is an access path through a net beside the multiplexer's cluster that the change routed again. The derivative's longest new net is the multiplexer's output to the image controller's gate, 151.1 um.


Hand-off views
--------------

``make handoff`` builds every view of both revisions, into ``build/handoff/dap_projector/`` and ``build/handoff/dap_projector_quad/``, with the same file names in each. The views are those of the layouts that carry the metal-only change that the release delivers, as the design specification describes under Metal-only changes. Each corner's timing model is written in a session of its own, with that corner's parasitics, from the functional constraints without their driving cells. The models do not depend on the period, so one set serves both grades.

================== ========================================================================
View               Contents
================== ========================================================================
GDS                the routed block, cells and macros merged, no fill
LEF                the abstract described above
Liberty            timing model, one per corner: slow_1p08V_125C, typ_1p20V_25C,
                   fast_1p32V_m40C
Netlist            Verilog of the routed block, with scan
SPEF               extracted parasitics, one per corner
SDC                constraints of mode ``func`` for each grade and corner
                   (``func_118_slow_1p08V_125C.sdc`` and so on, six files) and of
                   mode ``shift`` (``shift.sdc``)
Sign-off reports   the report of each grade's sign-off run (``signoff_118.json``,
                   ``signoff_130.json``)
================== ========================================================================

Each grade's functional constraints are handed off as plain SDC, which reads in any timer without the project's files or the sign-off tool's SDC helper. They are written from the block's own constraints with the grade's period, and every value that those derive from it, written in as a number. The block's own constraints refer each port budget to the clock pin of the register whose arrival lies nearest the mean register arrival of its clock, and sign-off times each corner in a session of its own, so the register can differ from one corner to the next. The hand-off therefore has one file for each grade and corner, in which each budget names that corner's register by its full pin name with ``-reference_pin``. The registers are picked as the block's own constraints pick them, on the hand-off netlist and parasitics of the corner and in the timer that sign-off uses, and the files propagate both clocks as those constraints do. A chip must time each corner with the file of that corner.

``make handoff`` reads each file in OpenSTA alone, with no file of the project and with sourcing refused, on the hand-off netlist with the corner's Liberty and parasitics. Every port that a path starts or ends at must then have the same setup and hold slack, to within 1 fs, as with the block's own constraints on the same views. A copy that still sources the helper must fail to read, and a copy whose budgets count from the clock port must fail on the slacks. The read-back also checks each file against the periods of its grade's limits.


Drop-in against an earlier release
----------------------------------

A release takes the place of the earlier one in the chip when its outline, pins, abstract, obstructions, macro places, power grid and timing-model pins and arcs are those of the earlier one. Cell places, clock trees and spare places may change. Three make targets set both revisions' present views and final layouts against an earlier release's build folder (``DROPIN_BUILD``). The earlier layouts are by default those that the stages built (``layout`` and ``layout_quad`` of that folder). Where the chip holds the changed layouts of a metal-only change instead, ``DROPIN_LAYOUT_base`` and ``DROPIN_LAYOUT_quad`` name those folders (for release 1.4, ``metal_eco/reset_gates`` and ``metal_eco/reset_gates_quad``). ``DROPIN_VIEWS_base`` and ``DROPIN_VIEWS_quad`` name other views than that folder's ``handoff/dap_projector`` and ``handoff/dap_projector_quad``.

``make dropin-compare`` fails on any difference in the items that must be equal. It also compares the spare places and the spares taken, which ``DROPIN_OPTIONS="--without spares"`` leaves out where the layouts were built again from a new source or the earlier release holds no spare cells.

``make dropin-spares`` then states the change of the spare cells. For each revision it counts the spare cells and the tie cells of the clusters that keep their place and master, that moved, that have another master or that stand in one layout only, and lists every spare that either layout takes with its use in each. A spare that the earlier release's change took is free again in a layout built from a source that holds that change. The statement fails only where a DEF cannot be read or holds no spare cell, never on a change of place.

``make dropin-arcs`` prints, for each revision, corner and port, the largest change of the port's timing-model arcs, with the arc and table that give it. The change is the present value less the earlier one at the same point of a delay table (``cell_rise``, ``cell_fall``) or constraint table (``rise_constraint``, ``fall_constraint``), largest in size over every point and arc of the port. Transition tables are not included. The models take their indices from the slews and loads of the layout, so two tables of one arc often have different indices. They are then compared at the points of both that lie inside the range of each, read between points by linear interpolation as a timer reads them, and the table is marked with an asterisk. The target fails where an arc or a table stands in one model only, or where a table cannot be read.

``make clock-agreement CLOCK_AGAINST="BASE QUAD"`` sets the chip's mean register arrival of each clock and corner beside that of the earlier release's layout folders, from the clock insertion logs in them, and still fails where the two present revisions differ by more than 50 ps. ``DROPIN_NAMES`` and ``CLOCK_NAMES`` give the column heads of the present release and the earlier one (for example ``"1.5 1.4"``).

Release 1.5 replaces release 1.4's changed layouts in both revisions (run record 022). Outline, pins, abstract, obstructions, macro places, grid and the 508 model pins with their 990 arcs at each corner are equal, and the 492 spare cells and 205 tie cells stand at the same places with the same masters; the 23 spares of the base and 21 of ``quad`` that release 1.4's change took are free again, because the source holds that change. The scan outputs follow chains stitched anew, and ``scan_out[4]`` of the base changes most, by +1.71 ns at the slow corner, in shift mode alone. Of the functional arcs the largest changes are those of the port reset: the ready outputs' arcs from ``clk_bus`` are up to 1.30 ns later at the slow corner (4.89 against 3.59 ns at light load), within the 6.8 ns output budget, and the minimum period of ``clk_bus`` rises from 3.52 to 5.16 ns in the base and from 3.54 to 5.74 ns in ``quad`` at the slow corner, far below the bus period. ``make dropin-arcs`` lists the largest change of every port at every corner.

Release 1.6 replaces release 1.5's layouts in both revisions (run record 024). Outline, pins, abstract, obstructions, macro places, grid and the 508 model pins with their 990 arcs at each corner are equal, and the 492 spare cells and 205 tie cells stand at the same places with the same masters. The memory clocks and the register trees were built again, so the arcs' values changed: the largest change at the slow corner is -1.13 ns in the base (the setup constraint of ``link1_data[12]``) and -1.04 ns in ``quad`` (``link3_ready``'s clock-to-output), and the largest increase +0.73 ns in the base and +0.62 ns in ``quad``, both the clock-to-output of a ``drain_tdata`` bit at 23 fF (``drain_tdata[2]``, 3.50 to 4.24 ns, and ``drain_tdata[63]``, 4.00 to 4.62 ns), which the sign-off of each grade meets against the 3.4 ns budget from the mean arrival. The chip's mean register arrival moved by at most 21 ps (``clk_bus`` at the slow corner, 2.917 against 2.896 ns, and ``clk_core`` at the fast corner, 1.264 against 1.284 ns), so a chip balanced for release 1.5 must allow for that or balance again.

Release 1.7 delivers release 1.6's layouts of both revisions unchanged (run record 027). Built again by the release's run, their final DEFs and netlists equal release 1.6's line for line, ``make dropin-compare`` and ``make dropin-spares`` find every item equal, and ``make dropin-arcs`` finds no arc changed at any corner, so a chip that holds release 1.6 takes release 1.7's views of both revisions as they are.

Release 1.8 delivers the same layouts of both revisions again (run record 029). Built by the release's run from a source whose 16-element elaboration synthesizes to the same netlists, their final DEFs and netlists equal release 1.7's line for line, ``make dropin-compare`` and ``make dropin-spares`` find every item equal, ``make dropin-arcs`` finds no arc changed and ``make clock-agreement`` finds every mean register arrival unchanged, so a chip that holds release 1.7 takes release 1.8's views of both revisions as they are. Only the derivative's layout is new.


Duties of the host
------------------

SRAM contents are unknown after power-up and survive both resets. After power-up, and after every core reset, the host must clear the images and the last-time table (``CLEAR_IMAGE`` and ``CLEAR_LAST``) before the next scan starts, and load the calibration table and the matrix if they were not loaded before. In revision ``quad`` the calibration rows also carry the quadratic coefficients, zero where no term is wanted.

The core reset may be asserted at any time, also while the host presents or completes an access. It reaches the AXI4-Lite port at the first bus edge at or after the internal core reset asserts, through a latch on ``clk_bus``, so the ready outputs close on paths that sign-off times whichever core edge it asserts at. A transfer that completes at that bus edge is answered with SLVERR, and none is taken after it until the bus edge after the release (design review, P3). Release 1.4's layouts lack this latch, and a chip that receives them must keep the host from starting an access while it asserts the core reset.

The bus reset may be asserted at any time, also while an access is in flight, for example by a watchdog that resets the bus master. The access's response is then lost, and a write that the core had already started may or may not take effect, but from the first core edge after the internal bus reset asserts the block starts no command, raises no table request and prepares no error response, on paths that sign-off times (design review, P4). Release 1.3's layouts lack this gating, and a chip that receives them must keep the bus reset from asserting while an access is in flight.

The host must set ``IDLE_LIMIT`` below half a timestamp wrap in core cycles, that is below 2^19 x F / f, where F is the core clock frequency of the speed grade and f is the rate at which the front end's timestamps count. Otherwise a quiet period can leave the block's reference time behind the timestamps, and events after it can be dropped as pileup. Zero turns the advance off.


Source of the figures
---------------------

.. include:: integration_figures.rst
   :start-after: .. figures: sources
   :end-before: .. figures: end sources
