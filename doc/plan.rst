Projector design specification
==============================

The projector (``dap_projector``) turns X-ray fluorescence events into element images while the sample is scanned. Four pulse-processor blocks deliver events over 64-bit valid/ready links. Each event is calibrated to one of 512 energy channels of 48 eV, checked for pileup and range, weighted by its channel's row of the element matrix and added into its pixel in each of the 16 element images. Pixels that the scan position has left are read, cleared and streamed to the DMA block over AXI4-Stream. The host loads the tables and the matrix over AXI4-Lite between scans and reads the counters at any time. The block is built flat in IHP SG13G2 for a core clock of 118 MHz, and in a faster grade of 130 MHz on the same layout, in an L-shaped outline that holds 14 SRAM macros and about 30,000 standard cells.

The behaviour at the ports and registers is specified in the interface specification (``interface.rst``) and is not repeated here. ``NUM_ELEMENTS`` (N) is 16 in the delivered design and may be set from 12 to 16. Figures below are for N = 16.

::

    link0..3 -> link_rx x4 -> event_merge -> calib -------> matrix_fetch -> image_lane x8 -> drain_stream -> drain
                                  ^          u_cal, u_last   u_matrix[0:3]   u_image[0:7]
                                  |
    AXI4-Lite -> axil_slave -> ctrl_regs   (table access, clears, scan control, counters)

============================ ==============================================================
Status                       Value
============================ ==============================================================
RTL freeze                   commit a24fbe0 (base revision)
Die, bounding box            2,059.2 by 2,509.9 um (5.168 mm2)
Notch                        934.6 by 1,409.9 um, 25.5% of the box
Die, L-shaped area           3.851 mm2
South arm                    2,059.2 by 1,100.0 um
West arm above it            1,124.6 by 1,409.9 um
Utilization at placement     49.5% of the placeable area, base at freeze (whole-run record 007)
============================ ==============================================================

The RTL was frozen at commit a24fbe0. Later changes to the RTL need a reason from a report, a review or a failing test. The outline above was derived for 50% utilization of the base netlist on the placeable area, and the base was built and placed in it. The outline is frozen with the RTL and is the same for both revisions. After the freeze the floorplan check holds the placed utilization of either revision at or below 53%, the highest figure at which a revision has routed clean (``quad``, 51.8%) with one point to spare. Area recovered after the freeze lowers the figure, and cell area is not driven back to 50%. The specification's limits hold the die area of each revision to 5,168,300 to 5,168,500 um2, the bounding box above. Sizes further below that are not taken from a run are derivations or estimates.


Clocks, resets and modes
------------------------

========= =========== =================== ===================================================
Clock     Port        Period              Source
========= =========== =================== ===================================================
clk_core  clk_core    8.474 or 7.692 ns   chip clock generator (118 or 130 MHz)
clk_bus   clk_bus     16.948 or 15.384 ns clk_core divided by two in the chip clock generator
shift     both ports  40 ns               tester (25 MHz), mode ``shift`` only
========= =========== =================== ===================================================

The two speed grades share one layout of each revision. The constraints take the core period from ``CORE_PERIOD``, which each sign-off configuration sets, and the flow builds for 7.692 ns. The port budgets are the same in nanoseconds at both grades.

The chip delivers ``clk_bus`` with its rising edges aligned to those of ``clk_core`` at the block boundary, so the two clocks are synchronous. Paths between them are timed at their real relationship, which is one core period in either direction, and need no synchronizer. Only ``axil_slave`` runs on ``clk_bus``. Its requests reach ``ctrl_regs`` as registered signals, and answers return the same way.

Each reset port is active low and feeds a two-flop synchronizer clocked by the clock of its domain. The port drives the data input of the first flop, not a reset pin, so assertion is synchronized as well as release. The internal reset falls at the second clock edge after the port falls and rises at the second edge after the port rises. It drives the reset pins of its domain's registers and changes only just after a clock edge, so it is timed for recovery and removal like a data path. The paths from a clear pin through its register to the register's loads are not timed, and the reset tree is slow, so the synchronized core reset also gates every SRAM enable, ``linkN_ready`` and ``drain_tvalid`` as a data signal. Each of them is then low at the first edge after the reset asserts, on a timed path. A bus reset during an access clears the slave's access registers through their clear pins at times that differ by register, while the core decodes them on the core clock. The synchronized bus reset therefore closes the slave's request where it enters ``ctrl_regs``, so that from the first core edge after the bus reset asserts no access starts there and none is left waiting, and it also gates the data inputs of the command registers, of ``access_error`` and of the raising of ``host_req``, so that no late path through the decode reaches them. No command starts, no table request is raised and no error response is prepared from that edge, on bus-to-core paths of one core period that sign-off times. In the same way the slave reads ``core_active`` through a gate that the synchronized core reset closes, so that an access that the slave has accepted is answered with SLVERR at the next bus edge whatever the cleared core registers do in that cycle. SRAM enables, the AXI4-Lite ready outputs and the SLVERR logic see only synchronized resets. In mode ``shift``, ``test_mode`` selects the reset port in place of the synchronizer output, so the tester drives every reset pin directly. Both clocks must run while either reset is asserted, because the synchronizers need their edges.

A core reset empties the link registers, FIFOs and pipeline, returns registers, counters and pointers to their reset values, releases the drain places and stops the scan. While the core reset is asserted, an access that the slave has already accepted is answered with SLVERR at the next bus edge. A bus reset alone returns ``axil_slave`` to idle and leaves the core running. SRAM contents survive both resets. The effect of each reset at the ports is tabled in the interface specification.

The AXI4-Lite port and ``ctrl_regs`` take the core reset from a second point, the port reset. A latch on ``clk_bus`` (``u_port_reset``, the kit's ``sg13g2_dlhq_1``, instantiated in the RTL) is open while ``clk_bus`` is high and passes the synchronized core reset. The port reset clears every register of ``ctrl_regs``, ``core_active`` among them, and the slave's ready register, and it gates the three ready outputs (``axil_awready``, ``axil_wready``, ``axil_arready``) as a data signal. The SRAM enables, ``linkN_ready``, ``drain_tvalid``, the slave's ``core_active`` gate and every other core register keep the synchronizer's output.

========================================== =========================================== ==========================================
Internal core reset asserts                Port reset                                  Ready outputs
========================================== =========================================== ==========================================
at a bus edge                              falls at once, through the open latch       low before the next bus edge, on a path
                                                                                       of one bus period that borrows from the
                                                                                       latch
at a core edge between two bus edges       held by the closed latch, falls at the      low before the bus edge after that, on a
                                           next bus edge                               path of one bus period from the latch's
                                                                                       opening edge
========================================== =========================================== ==========================================

The ready outputs are thus low at every bus edge from the second core edge after the internal core reset asserts, and each path to them starts at a bus edge or borrows from one, with a whole bus period less the 6.8 ns output budget (8.6 ns at 130 MHz). ``ctrl_regs`` enters reset at the bus edge at which the ready outputs begin to fall, never earlier, so no transfer is taken while the logic behind the port is in reset. A transfer that completes at that edge was offered before the reset reached the port, and it is answered with SLVERR at the next bus edge because the slave's ``core_active`` gate has closed. The port reset releases the same way, at once when the core reset releases at a bus edge and at the next bus edge otherwise. ``ctrl_regs`` and the ready register then leave reset on paths that sign-off times for recovery and removal against the next core edge and the next bus edge, and the ready outputs open at the bus edge after the release.

Three other designs were rejected. A core register that gates the ready outputs leaves them one core period less the output budget, which is 0.50 ns at 130 MHz once the clock latency and uncertainty are taken off, against the 0.77 ns that the launching flop, the gate and the port buffer take at the slow corner before any wire (design review row P3). A bus register that samples the synchronized core reset closes them one bus edge later than the two-core-edge bound above. Sampling the synchronizer's first stage breaks the two-flop synchronizer rule. The latch gives the path a bus period in both cases and needs no timing exception. Timing treats the latch as a level-sensitive endpoint and startpoint. A reset that asserts at a bus edge arrives while the latch is open and borrows time from it, and one that asserts between bus edges meets the latch's hold check at its closing edge, which is the same instant.

Time that the latch borrows passes to the paths that start at it. A later arrival at its ``D`` pin therefore comes off the recovery of the 410 clear pins behind it when the core reset releases, and off the ready outputs when it asserts, and the borrow's own limit, about 6 ns away at 130 MHz, is never what binds. The plan holds no margin of its own for these paths. The recovery of the clear pins is held at zero by sign-off and by ``make port-reset``, and stood at +0.498 ns at 130 MHz in release 1.6's base. The hold at the latch's closing edge is held by the repair after routing, which pads every end below its margin of 0.05 ns, and stood at +0.058 ns at the fast corner in release 1.6's ``quad``. Both figures follow the hold cell that the repair puts on ``D`` and the reset tree that the repair builds behind the latch, which change from layout to layout (run record 025).

In mode ``shift`` the port reset is the synchronizer's output, which ``test_mode`` makes the reset port itself, so the latch is bypassed and the tester drives these clear pins directly, as every other. The latch is not a scan cell. Both revisions and both speed grades use the same port reset.

The minimum reset length of 16 bus cycles (32 core cycles) follows from the longest sequence that a reset must cover. A bus reset needs 2 bus cycles for its synchronizer and 1 more for the SLVERR answer. A host table access that the core started before a bus reset must end before the slave accepts a new one, and takes under 20 core cycles (10 bus cycles). That gives 13 bus cycles, rounded up to 16. The core synchronizer needs 2 core cycles, well inside that.

======= ========= =========== ================================================================
Mode    scan_en   test_mode   Operation
======= ========= =========== ================================================================
func    0         0           core clock and half of it, resets through their synchronizers
shift   1         1           25 MHz tester clock on both ports, clock gates open, resets direct
======= ========= =========== ================================================================


Units and pipeline
------------------

================= ====== ===========================================================================
Unit              Count  Contents
================= ====== ===========================================================================
``link_rx``       4      link input register, 8-entry FIFO with clock-gated entries, entry stamps
``event_merge``   1      round-robin over the FIFOs, slot choice, idle counter
``calib``         1      ``u_cal`` and ``u_last`` access, extended time, multiply-add, pad,
                         pileup and channel checks, scrub of the last-time table
``matrix_fetch``  1      ``u_matrix`` access, output registers, weight bus to the lanes
``image_ctrl``    1      image address pipeline, pixel range check, forwarding flags, P, D and R,
                         retirement wait, drain places, jump and flush sequences
``image_lane``    8      one image macro, output register, forward select, two 32-bit saturating
                         adders, sum register, drain register
``drain_stream``  1      two 512-bit drain buffers, beat select, AXI4-Stream output registers
``axil_slave``    1      AXI4-Lite slave on ``clk_bus``
``ctrl_regs``     1      registers, counters, commands and table access on ``clk_core``
================= ====== ===========================================================================

The merge issues one slot on each even core cycle. A slot carries an event, a drain, one row of an image or last-time clear, a host table access, or nothing. Each memory is read and written at fixed edges after issue, and slots are two cycles apart, so each macro sees at most one read and one write per slot, on different cycles. The pipeline after the merge never stalls, and no SRAM port is ever asked for two things in one cycle.

While a scan runs, an eligible drain takes the slot first, then the next event in round-robin order. While the block is stopped, a host table access comes first, then the next clear row. Events take every slot that a drain, clear or host access does not.

Edges are counted from the link input register (E0). The ``quad`` revision adds one stage to the channel computation, so the steps after it move one edge later.

========= ========= ===================================================================
Base      ``quad``  Step
========= ========= ===================================================================
E0        E0        link input register
E1        E1        FIFO entry written (``quad`` squares the energy while the event waits)
E2        E2        merge register, slot issued
E3        E3        ``u_cal`` and ``u_last`` read at the pad, extended time formed
E4        E4        table outputs registered, ``u_last`` written with the event's time
E5, E6    E5 to E7  multiply-add, resolving-time compare, pad, flag, pixel and channel
                    checks (``quad`` adds the quadratic term in its extra stage)
E7        E8        ``u_matrix`` read at the channel
E8        E9        weights registered at the matrix pins
E9        E10       first 128 weight bits registered at the lanes, ``u_image`` read at
                    pixel mod 512
E10       E11       second 128 weight bits registered at the lanes, image output registered
E11       E12       sum register (add, saturate, forward)
E12       E13       ``u_image`` written from the sum register
========= ========= ===================================================================

An image row is read 7 cycles after issue and written 10 cycles after it in the base revision (8 and 11 in ``quad``). The read and the write are three cycles apart, so they fall on cycles of opposite parity and cannot meet the next slot's read or write. ``u_last`` is read 1 cycle after issue and written 2 cycles after it, so an event reads the time that the previous slot wrote without a bypass.

An event that waits for no other is written to its image row 12 core cycles after its link register (13 in ``quad``). One that arrives on an odd cycle waits one cycle more, and each slot issued ahead of it adds two.


Ordering and hazards
--------------------

Forwarding
~~~~~~~~~~

The slot after slot N reads its image row before slot N has written it. When both address the same row and slot N writes, the lane takes slot N's sum register in place of the macro output. The controller knows this two cycles before the read, from the same registers, so an event or drain slot that will be forwarded issues no image read. A host read always reads. This holds for an event or a drain in the later slot, so a drain always reads the sum of all events issued before it. The slot after that reads once slot N has written, so forwarding spans one slot only. The comparison is made on the 9-bit row, not on the pixel index, because pixels p and p+512 share a row and only one of them can be in the window. A drain or an image clear writes zero and forwards zero, so an event for p+512 after the drain of p starts from zero. A dropped event writes nothing and forwards nothing, and the next slot reads the macro.

Host accesses need no forwarding among themselves. The slave serves one access at a time, and a new access reaches the merge many cycles after the previous one has finished.

Window, drain and retirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The image macros hold the pixels R to R+511, where R is the retire pointer in ``image_ctrl``. D names the next pixel to drain. D advances when the merge issues a drain slot, and R advances when that slot passes the pixel range check, in order with events. An event issued before a drain slot is therefore checked against the old R, and its sum is in what the drain reads, through forwarding when the two slots are adjacent. An event issued after the drain slot is out of range for the drained pixel.

Pixel D is drained once the position has been beyond it for 16 cycles, no link register or FIFO holds an event that entered before the position passed D, and a drain place is free. ``image_ctrl`` keeps three records of forward moves of the position, each with the position reached, an age in cycles and a snapshot of the links' accept counts. A record's wait is over once it is 16 cycles old and every link has issued the events counted in its snapshot, and it then covers every pixel below its position. A is the oldest record, B the next and C the latest move, which every further move replaces while all three are held. Pixel D drains while A lies beyond D and A's wait is over. B replaces A once D reaches A, and also as soon as B's own wait is over, because B then covers more pixels, so under full link load the covered pixels stay within about 80 cycles of the position. A backward move pulls every record back to the new position, so that only the pixels the position left wait again. An event that waits longer than the 16-cycle latency limit is thus still issued before the drain of its pixel.

There are three drain places: the lanes' drain registers and the two buffers in ``drain_stream``. A place is reserved when the drain slot is issued and released when the pixel's last beat has been accepted, so the drain registers are free whenever a new drain reaches them, and no pixel is overwritten while ``drain_tready`` is low. Why three are needed is derived under `Sizes and margins`_.

Scan start, jump and flush
~~~~~~~~~~~~~~~~~~~~~~~~~~

``START`` loads D, R and the held position P with the first pixel, restarts the retirement wait and opens the links. Only a ``pos_valid`` received after the start moves P, so a new scan cannot retire its first pixels against the previous scan's position.

A jump closes the links, lets the merge issue the events already accepted, then drains the pixels left in the window without the 16-cycle wait. The update is compared with D after that cycle's issue, and the window end is taken from it, because R lags D by the drains in flight. A drain request registered in the cycle of the update at the normal pace is dropped, so that D does not move again before the jump's drains. When the last of these drains passes the range check, D and R are loaded with the position that started the jump. If the position held by then is a jump away from the new window, another jump starts at once with the links still closed. Otherwise the links open again. Events held at a link meanwhile are accepted afterwards and go into the new window.

``ctrl_regs`` raises ``FLUSH`` one cycle after the write reaches the core and answers it with the scan state of that cycle, which is the state in which ``image_ctrl`` takes it, so a jump started in the cycle before refuses the flush. A position update in the cycle the flush is taken is ignored. A flush closes the links, lets the merge issue the accepted events and drains up to the last pixel without the position wait, with its range taken from D as for a jump. It then clears all image rows, so that no count from beyond the last pixel is left for the next scan, and stops the scan.

Drains are issued only by the retirement wait, a jump or a flush. After a core reset no drain is issued until a new scan starts.

Extended time and scrub
~~~~~~~~~~~~~~~~~~~~~~~

``calib`` holds the 31-bit reference time T. At E3 each event's 20-bit timestamp is extended to the 31-bit value nearest to T, and T moves forward to it when it lies ahead. The extended time and a valid flag are written to the pad's last-time row at E4, and the resolving-time compare at E5 is made on extended times, so it does not alias across a wrap. ``event_merge`` counts core cycles with no event merged, and after ``IDLE_LIMIT`` of them advances T by two wraps. Because the host keeps ``IDLE_LIMIT`` below half a wrap, T does not fall behind the timestamps after a quiet period. T running ahead of time can only prevent a pileup drop, never cause one.

A slot that does not use ``u_last`` (drains, image clears, idle slots and host accesses to other tables) reads one last-time row at a scrub pointer, in turn, and clears its valid flag when the row is two or more wraps older than T. The scrub uses the read and write edges of the slot that carries it, so it needs no extra port. One limit remains. A row can still alias if the scrub does not reach it within 2^31 ticks of its last write. That takes events in nearly every slot with no drain for that long, and is listed as a known limit.


Memories
--------

=============== ================================ ===== ================ ============= ========================================== ================
Instance        Macro                            Count Size (um)        Row address   Row contents                               Per slot
=============== ================================ ===== ================ ============= ========================================== ================
``u_cal``       RM_IHPSG13_1P_512x64_c2_bm_bist  1     784.48 x 191.34  pad           gain, offset, ``quad`` coefficient         1 read
``u_last``      RM_IHPSG13_1P_512x32_c2_bm_bist  1     416.64 x 191.34  pad           extended time of the last event, valid     1 read, 1 write
``u_matrix[m]`` RM_IHPSG13_1P_512x64_c2_bm_bist  4     784.48 x 191.34  channel       weights of elements 4m to 4m+3             1 read
``u_image[k]``  RM_IHPSG13_1P_512x64_c2_bm_bist  8     784.48 x 191.34  pixel mod 512 sums of elements 2k and 2k+1               1 read, 1 write
=============== ================================ ===== ================ ============= ========================================== ================

Each macro sits behind a wrapper that ties the BIST inputs off and ``A_DLY`` to 1. Pipeline writes set the bit mask to all ones. Host writes set it from the word select and ``axil_wstrb``, so a partial write leaves the rest of the row unchanged. Each macro's ``A_DOUT`` goes straight into a register placed at its pins, because the access time leaves no room for logic in front of it.

The figures below were read from the kit's Liberty views of the 512x64 macro and of the standard cells, at the corner of each column. Supply and temperature are those of each view's operating conditions. Times are in ns. The hold figures are at the sharpest slews in the tables and grow with the SRAM clock's slew (on ``A_DIN`` to 1.22 ns slow and 0.48 ns fast at the slowest clock slew in the tables).

=================================== ================ ================ ================
Figure                              slow_1p08V_125C  typ_1p20V_25C    fast_1p32V_m40C
=================================== ================ ================ ================
Supply, cells and SRAMs             1.08 V           1.20 V           1.32 V
Temperature of the SRAM view        125 C            25 C             -55 C
``A_CLK`` to ``A_DOUT``             6.31 to 6.73     3.77 to 4.03     2.32 to 2.48
Hold on ``A_DIN`` and ``A_BM``      1.05             0.64             0.41
Hold on ``A_ADDR``                  0.85             not used         0.34
Setup on ``A_WEN``, ``A_MEN``, max  0.97             not used         0.51
Scan flop clock-to-Q, minimum       0.27             not used         0.12
Scan flop setup, sharp slews        0.34             not used         not used
=================================== ================ ================ ================

The kit has no SRAM view at -40 C, so the fast corner pairs the cells at -40 C with the SRAMs at -55 C. The 512x32 macro (``u_last``) is within these figures. The scan flop is ``sg13g2_sdfrbpq_1``.


Floorplan
---------

The outline is an L. The south arm runs the full width of the block, and the west arm rises above its western part. The notch in the northeast is left to the chip's encoder and timing block, which sits there beside its pads. Nothing of the projector lies in the notch: no cell, wire or strap.

The eight image macros fill the south arm in two columns of four rows. Rows face each other in pairs across a horizontal channel, the lower macro mirrored (MX) so that its pins face up and the upper one unmirrored (R0) so that its pins face down. Each channel holds the lanes of the four macros that face it, so each accumulate loop closes inside one channel. The channels of the two columns are aligned, and the gap between the columns carries the control and weight buses to them. ``drain_stream`` and ``axil_slave`` sit in a strip along the east edge of the south arm, next to their pins. ``ctrl_regs`` is placed freely and settles in the column gap, because its table buses run to every arm (first placement record).

The west arm holds the six other macros in one column above the west image column, facing in pairs, with the matrix macros at the bottom and ``u_cal`` and ``u_last`` at the top. In the base layout plan, which both revisions share, ``calib`` is fenced in the corridor beside the table column from the top matrix row up, next to ``u_cal``. Left free, revision ``quad``'s larger unit was split between the corridor's two ends, and the merge's slot registers followed its south half, far from the link FIFOs that feed them (run record 030). A strip along the west edge, and the room beside the narrower ``u_last``, hold the link registers, the FIFOs and the merge beside the link pins. The upright edge of the notch is aligned with the east side of the column gap, and the west arm's column ends a corridor short of it, so buses from the west arm drop straight into the gap. Only registered buses cross between the arms.

========================== ======= ============= ===========
Macros                     Arm     Column, rows  Orientation
========================== ======= ============= ===========
``u_image[0]``, ``[1]``    south   west, 1 and 2 MX, R0
``u_image[2]``, ``[3]``    south   east, 1 and 2 MX, R0
``u_image[4]``, ``[5]``    south   west, 3 and 4 MX, R0
``u_image[6]``, ``[7]``    south   east, 3 and 4 MX, R0
``u_matrix[0]``, ``[1]``   west    1 and 2       MX, R0
``u_matrix[2]``, ``[3]``   west    3 and 4       MX, R0
``u_cal``, ``u_last``      west    5 and 6       MX, R0
========================== ======= ============= ===========

Rows are counted from the south. Each macro keeps a 10 um keep-out for standard cells. Metal1 to Metal4 are blocked over the macros, so all vertical traffic passes through the strips and the column gap.

The widths below were set from fifteen placements judged at global routing (first placement record). The channels are measured between macro edges, and neighbouring pairs stand back to back, 20 um apart.

======================================= ===========
Region                                  Width (um)
======================================= ===========
West strip, to the west image column    120
Column gap                              200
Corridor, west arm column to the notch  200
East strip, from the east image column  150
Image channels                          130
Matrix channels                         60
Calibration channel                     70
======================================= ===========

This gives a die of 2,059.2 by 2,509.9 um with a notch of 934.6 by 1,409.9 um (25.5% of the bounding box), a core of 3.754 mm2 and a placeable area of 1.451 mm2. The placed base design fills 49.5% of it (run record 007). The placed standard cells take 0.719 mm2, more than the planned 0.55 mm2, because every register is a scan flop, every SRAM BIST input is held by a tie cell and placement adds buffers.

=============================================== ============================ ===== ======
Edge                                            Ports                        Pins  Layer
=============================================== ============================ ===== ======
West, along the west arm                        ``link0_*`` to ``link3_*``   264   Metal3
Upright edge of the notch, above the corner     ``pos_valid``, ``pos_pixel`` 21    Metal3
East, along the south arm                       ``drain_*``, ``axil_*``      201   Metal3
South, at the foot of the column gap            clocks, resets, test         22    Metal4
=============================================== ============================ ===== ======

Signals use Metal1 to Metal5. The power grid has Metal1 rails along the rows, horizontal Metal5 straps and vertical TopMetal1 straps. The Metal5 straps also cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and ``VDDARRAY!`` joins VDD. The TopMetal1 straps are the block's supply pins. There is no ring, and nothing of the block is drawn on TopMetal2, which belongs to the chip. The grid is designed for a static drop of 3% of the supply per rail, on the assumption that the chip feeds the TopMetal1 straps where its horizontal TopMetal2 straps cross them, at a pitch of 100 um or less. The drop is analysed with feed points at those crossings.


Clock tree
----------

``clk_core`` enters on the south edge at the foot of the column gap, just below the inner corner. Its trunk runs up the gap, with branches along the channels to the lanes, east to the drain and control strip and north into the west arm. The tree is estimated at about 3 ns from port to registers at the slow corner.

The SRAM clock pins have trees of their own and are clocked ahead of the registers, which lengthens each SRAM read path by the lead and covers the macros' input hold, as derived below. The SRAM clock pins are driven with sharp slews, since the macros' hold grows with clock slew.

Memory clock plan
~~~~~~~~~~~~~~~~~

The memories fall in three groups, each with a tree of its own from a root beside the clock port:

- the image macros (the eight ``u_image`` macros in the south arm), whose ``A_DIN`` pins the lane sum registers drive with no logic between;
- the last-time macro ``u_last`` at the top of the west arm, whose ``A_DIN`` pins ``last_wdata_q`` in ``u_calib`` drives from beside the pins;
- the table macros (``u_cal`` and the four ``u_matrix`` macros up the west arm), whose ``A_DIN`` pins are reached through logic or buffers and keep more than 0.15 ns of hold before repair, and whose read paths at 130 MHz want the lead at the slow corner.

The lead of a macro is the registers' mean arrival less the arrival at its ``A_CLK`` pin, at one corner. Each tree is padded at its root until its latest macro leads by the group's target at the group's corner. Padding cells, like the trees, take about 0.4 to 0.5 of their slow delay at the fast corner, so one chain cannot set both corners, and the other corner's lead follows from the tree. Release 1.5 set the lead of one tree of all 14 macros at the slow corner only, 1.1 ns. Its fast lead was whatever the tree gave, 0.42 to 0.47 ns, and the image macros' ``A_DIN`` hold before repair sat within a few picoseconds of the repair's margin, so that three pins crossed it per picosecond of SRAM clock (run record 014).

====================================== ================ ================ ================ ==========================================
Figure (ns)                            Image macros     ``u_last``       Table macros     What sets it
====================================== ================ ================ ================ ==========================================
Target of the latest macro             0.70, fast       0.58, fast       1.15, slow       below
Window of each macro's lead, fast      0.64 to 0.85     0.55 to 0.75     0.35 to 0.65     ``A_DIN`` hold
Window of each macro's lead, slow      1.40 to 2.00     1.10 to 1.90     1.10 to 1.50     slow hold; setup into the macros; reads
Spread of the leads within a group     at most 0.10     one macro        at most 0.10     the tree's balance on estimated wires
====================================== ================ ================ ================ ==========================================

The image lead is bound from below by the hold of ``A_DIN`` at the fast corner. With the registers' mean arrival M (1.27 ns), a sum register arriving d from the mean, the memory leading by L, the sum register's clock-to-output c and the macro's hold h, and 5% derates early on the launch and late on the capture::

    slack = 0.95 (M + d + c) - 1.05 (M - L) - h - 0.05 = 1.05 L + 0.95 (d + c) - 0.10 M - h - 0.05

The worst case takes the scan flop's least clock-to-output (0.118 ns) with no wire, and the macro's rise hold with sharp data and clock edges (0.411 ns), so the slack is at least 1.05 L + 0.95 d - 0.476 ns. The lanes' sum registers, behind the lanes' clock gates, arrived 0.09 ns before the mean in run record 014, so a worst pin of +0.10 ns needs L >= 0.63 ns, and the window starts at 0.64 ns. The target of 0.70 ns leaves +0.17 ns in that worst case, and +0.14 ns after a shift of 30 ps in the SRAM clock such as run record 014 found, above the repair's margin of 0.05 ns. A trial layout of the base with every memory tree 30 ps later (release 1.6, ``make lead-trial``, run record 024), not delivered, kept the SRAM class of hold cells empty. Nothing near binds the fast lead from above: the read registers' hold from ``A_DOUT`` (access at least 2.32 ns at the fast corner) holds to a lead of about 1.9 ns. The upper end of 0.85 ns catches a tree padded past its target.

At the slow corner the image lead follows at about 1.6 ns. The slow hold of ``A_DIN`` (1.05 ns) needs about 1.4 ns with sum registers 0.3 ns early, which sets the lower end of the slow window. The lead costs the paths into the macros the same time. At 7.692 ns, 7.692 - L - 0.25 uncertainty - 0.97 setup (``A_WEN`` and ``A_MEN``, worst entry) - 0.47 clock-to-output with derate - 0.20 clock derate leaves 5.80 - L for the logic and wire in front of ``A_ADDR``, ``A_WEN``, ``A_MEN``, ``A_BM`` and ``A_DIN``, 3.8 ns at the window's upper end of 2.00 ns, where the lanes' registered addresses and the reset gates' enables need well under 2 ns.

``u_last`` takes its data from ``last_wdata_q``, which the placer puts beside its pins, so its edge is sharp as the sum registers' are. The same worst case with the smaller macro's rise hold at sharp edges (0.358 ns) gives at least 1.05 L + 0.95 d - 0.423 ns. ``last_wdata_q`` sits behind a clock gate of ``u_calib`` and arrived 0.04 ns before the mean in release 1.5's base, so with d = -0.05 ns a worst pin of +0.10 ns needs L >= 0.55 ns, where the window starts. The target of 0.58 ns leaves +0.14 ns in that worst case and +0.11 ns after a 30 ps shift. At release 1.5's lead of 0.44 ns its worst pin held +0.064 ns before repair (run record 023). ``u_last`` has a tree of its own because it is the farthest macro from the port: balanced with the other table macros, it could not be given that lead.

The table macros are padded at the slow corner, since their read paths from ``A_DOUT`` into ``matrix_q`` and ``cal_q`` gain the slow lead. The matrix read was ``quad``'s third-worst class at 130 MHz with +0.16 ns at a slow lead of 1.13 ns (run record 022), and a fast target of 0.45 ns gave slow leads from 1.04 to 1.12 ns (run record 023), so the latest table macro is held at 1.15 ns, with the window from 1.10 ns. The fast lead that follows, about 0.45 ns, leaves their ``A_DIN`` pins more than 0.15 ns of hold. More lead would take the same time off the table macros' address and write paths, which the host and the matrix fetch drive through longer logic than the lanes.

The image tree reaches its macros from the port in about 0.50 ns at the fast corner, which leaves room for the image target. The table and last-time trees have to reach the west arm, 1.2 to 2.7 mm from the port. Built by the tree builder from the port, their trunks crossed the south arm's macro rows, routed round them, and came out up to 0.15 ns later at the fast corner than estimated. Their trunks are therefore chains of ``buf_16`` cells every 420 um up the column gap and the corridor beside the west arm's macros, to the middle of the table macros and to ``u_last``'s row, and the tree builder builds the rest from there. One tree of all 14 macros is balanced to its farthest sink and could not give the image macros more than about 0.62 ns of lead (run record 023).

Port register window
~~~~~~~~~~~~~~~~~~~~

The port budgets count from the registers' mean arrival, so a register that takes an input port and arrives d before the mean loses d from that port's setup, and one that drives an output port and arrives d after the mean loses d from its. The other side of each costs hold. Every register that takes or drives a data port (the links, ``pos_*``, the drain and the AXI4-Lite ports) must arrive within a window about the mean of its clock:

==================================== ================ ================
Register (ns from the mean)           Slow corner      Fast corner
==================================== ================ ================
Takes an input port                   -0.10 to +0.20   -0.15 to +0.10
Drives an output port                 -0.20 to +0.10   -0.10 to +0.15
Both                                  -0.10 to +0.10   -0.10 to +0.10
==================================== ================ ================

The reset ports' paths are bounded by delays that ignore the clock latency, and the scan and test ports are timed in shift mode, so they have no window.

The setup sides come from the tightest budgets at 130 MHz. For ``pos_*`` the block has 7.692 - 4.2 - 0.25 uncertainty - 0.34 setup = 2.90 ns. The position compare into ``u_image_ctrl`` takes about 2.37 ns with derates, and the derates on the clock between the reference register and the capture register about 0.24 ns (release 1.5's base, where ``jump_end`` arrived 0.23 ns early and met by +0.06 ns). That leaves 0.29 ns, of which the window gives 0.10 ns to the clock and keeps 0.19 ns, release 1.4's margin of +0.18 ns. For ``linkN_ready`` the block has 7.692 - 3.8 - 0.25 = 3.64 ns, of which the synchronized core reset's gate takes about 3.45 ns (``quad``, run record 022), so a launching register may come 0.10 ns late. The hold sides allow 0.20 ns at the slow corner, well inside the 0.50 ns that sign-off allows a port register in a block with macros (release 1.5's base passed with 0.36 ns), and 0.10 ns at the fast corner, where an input register that late needs 0.10 ns more of path from its port than one at the mean. The fast corner's setup sides are wider, since every port path there keeps more than 2 ns of setup slack, and routed wires move a branch about as much at the fast corner as at the slow one while padding cells move it less than half as much.

On the final layouts of release 1.7 at 130 MHz (``make path-classes``, the flow's timing), the base's worst register setup slack is +0.245 ns, from ``u_merge.slot_time`` into ``u_calib.reference``, with the ``pos_pixel`` paths at +0.258 ns. In ``quad`` it is ``pos_pixel`` into ``u_image_ctrl.jump_target`` at +0.126 ns, a path of 2.4 ns of cells that the repair did not shorten further.

The routed tree moves branches by up to 0.25 ns against the estimates that it was built on: long trunk wires route longer than their estimates around the macro columns, and the branches near the root then come early once the root is padded back to the target. The first repair after routing therefore groups the port registers by the nearest clock gate up the tree, or by their leaf buffer where no gate stands between. A group whose mean arrival is more than 0.05 ns early at either corner gets delay cells ahead of its gate or leaf, to the mean at both corners as nearly as the cells allow, the larger of the two misses being the one that counts. A group more than 0.05 ns late is first taken one buffer up the tree, where that buffer's input net drives fewer than 8 pins, the net's driver stands within 250 um of the lifted cell and the buffer keeps other loads, and is then padded to the mean. At 150 um, a group of link 0 in the base behind a leaf 199 um from that driver stayed 0.16 ns late (run record 031). Where the group cannot be lifted, each of its registers more than 0.10 ns late at the slow corner is taken past its own leaf buffer on the same terms, and a leaf buffer that still drives such a register, then the buffer above it, becomes a ``buf_16``. The second repair after routing takes out a chain that the first put ahead of a group that is now late, because the chain's routed wires can leave the group 0.14 ns later than the estimate it was chosen on, and pads the group again. It also pads a group whose earliest register lies more than 0.08 ns early at the slow corner, so that this register comes 0.03 ns before the mean, since a gated group spreads by up to 0.1 ns about its own mean. The register trees take wide wires on the upper half of their levels, and after routing the branches two levels below the root are brought level where they lie apart and the latest lies at least 0.10 ns below the insertion target at the slow corner, which leaves the root's padding room to take the mean to the target (run records 023 and 031). A tree that routes further apart than these reaches allow fails ``make clock-plan``. ``make clock-plan`` measures every macro's lead and every port register's arrival on the final layout, at both corners, and fails outside these windows.

The ``clk_bus`` tree serves only ``axil_slave`` and would be about 1.3 ns deep. A delay at its root brings its insertion delay to that of the ``clk_core`` registers, so that paths between the domains see little skew. The match is checked in timing at both corners.

Both register trees of both revisions are padded at the root to one insertion target, a mean register arrival of 2.90 ns at the slow corner and 1.27 ns at the fast one, so that the chip balances its clocks once for either revision. The padding is set after the tree on estimates and again after routing on the extracted wires, and the revisions' means must agree within 50 ps at every corner. The trees are built from ``buf_4`` and ``buf_8``. With ``buf_2`` in the list the two revisions' trees used it in different numbers, and since its delay grows more from the fast to the slow corner than the larger buffers', no padding brought both to one target at both corners (run record 011).

The targets are kept for the 130 MHz grade, so that a chip balanced for release 1.1 takes either grade unchanged. The padding is common to the launch and capture of every register path, and sign-off removes its variation as reconvergence pessimism, so only the branches below the root cost on-chip variation. Port paths, which count from the mean arrival, pay 5% of the insertion, about 15 ps for the padding. The memory leads are the same at both grades (memory clock plan above).

Hold is repaired only after routing, on the extracted wires. The repair pads only the ends that miss its margin of 0.05 ns, and it runs twice, the second time on the first one's extracted result. Without that, the repair padded ends that already met its margin, and most of those cells were not needed on the routed layout (run record 011). Repaired on estimates after the tree and after global routing as well, it left 145 of the base's 236 hold cells and 212 of ``quad``'s 432 as buffers that no path needed at the end (run record 023).

``make hold-classes`` puts each hold repair cell of a final layout in the class of the worst hold path through it, at the fast corner in functional mode. The base and ``quad`` layouts of release 1.7 are release 1.6's, so their figures hold for both releases:

====================== ====== ========== ========
Class                  Base   ``quad``   ``e12``
====================== ====== ========== ========
Into or out of an SRAM 0      0          0
Scan shift             18     5          3
Register to register   55     20         3
Port input             79     65         61
Port output            0      0          7
No hold path           3      1          1
All                    155    91         75
====================== ====== ========== ========

Clock nets keep to the kit's fanout limit of 8, which the Liberty sets as its default for all nets. Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, and their branches are balanced against the ungated ones. Every register group that holds its value on most cycles of the workload has a gate: the link FIFO entries and counts, the merge register, the calibration and image pipeline stages, the SRAM output registers, the image controller's pointers and records, the host read data, the drain buffers and beat registers, the settings and counters, and the AXI4-Lite slave's access registers. Release 1.1 gated about 2,600 more flops, which lowered the workload's power from 58.2 to about 47 mW in the base (run record 009).

A gate's enable is the group's own load condition, or the load of its sources at the edge before. An SRAM output register loads on the edge after a read, because the macro output changes only at a read edge, and a pipeline stage loads one edge after the stage that feeds it. Gating therefore changes no register's value. The image controller's pixel and stamp stages load on the edges where the merge's slot can have reached them, which the parity of the cycle count gives. Enables in front of registers with a reset hold the gate open while the reset is asserted, because a reset held low from power-up has no falling edge in simulation and acts there only at a clock edge.


Test
----

All registers are replaced by scan flops after the floorplan. The 7,792 registers of the base netlist are stitched into eight chains in placement order after the first global placement, which keeps their wires short. Once the tree is built, each chain is stitched again from late to early clock arrival, by leaf arrival in 25 ps steps at the fast corner and in placement order within a step, so that few shift paths need hold cells. Each chain keeps to one clock, so no chain needs a lockup latch: chain 0 holds the 99 ``clk_bus`` registers and chains 1 to 7 hold 1,099 ``clk_core`` registers each. One load of the longest chain takes 1,099 shift cycles, about 44 us at 25 MHz. No chain ends on the first flop of a reset synchronizer. Until the chains are stitched, ``scan_out`` is driven low.

The clock gates take ``scan_en`` on their test enable (``SCE``), so all gates are open during shift. ``scan_en`` is driven through a dedicated buffer tree, timed in mode ``shift``. ``test_mode`` takes the reset ports past their synchronizers. The SRAMs are not in the chains, and their contents are unknown after shift, as after power-up.


Spare cells
-----------

Both revisions carry the same 492 spare cells, so that a late fix can be made in Metal1 to Metal5 and their vias alone. They stand in 41 clusters of 12 cells, which is 2.0% of the base's 24,325 synthesized cells. A cluster holds the functions that the base netlist uses most, so that a fix of a few gates and a register fits in one cluster:

============================ ===== ============================================
Cell                         Count Use in the synthesized base netlist
============================ ===== ============================================
``sg13g2_inv_1``             2     1,947 inverters
``sg13g2_nand2_1``           1     1,177
``sg13g2_nor2_1``            1     888
``sg13g2_a21oi_1``           1     1,055 (AND-OR)
``sg13g2_o21ai_1``           1     1,594 (OR-AND)
``sg13g2_a22oi_1``           1     3,935, mostly as two-input multiplexers
``sg13g2_mux2_1``            1     multiplexer for a new register's enable
``sg13g2_xor2_1``            1     401, and 616 ``xnor2``
``sg13g2_buf_2``, ``buf_4``  1, 1  buffers of two strengths
``sg13g2_sdfrbpq_1``         1     the scan flop with reset of every register
============================ ===== ============================================

Each cluster also holds four ``sg13g2_tielo`` and one ``sg13g2_tiehi``. Every spare input, the flop's clock included, is tied low through a tie cell of its own cluster, at most eight inputs to a tie cell (the kit's fanout limit), and the flop's reset (``RESET_B``) is tied high, so that it holds reset inactive. Outputs are left open. The spare flops are not in the scan chains, because their scan inputs are tied.

The clusters lie along the middle of each area that holds logic, at a pitch that follows how much logic the area holds. The lanes between the image columns and beside the matrix column, up to the notch, carry the image controller, the control registers and most buses, and have a cluster every 180 um. The west strip with the links and merge and the east strip with the drain and the AXI4-Lite slave have one every 300 um, and the room beside ``u_last`` has one. The image, matrix and calibration channels have two per macro width (392 um). The rule holds when every register of every unit lies within 250 um of a cluster. On the placed designs of the release run the farthest register of any unit is 198.9 um away in the base (``u_image[k]``) and 202.5 um in ``quad`` (``g_link[k]``), as run record 018 gives.

A late control fix also needs the nets that clear, start or decode an access, and in release 1.4 these were the long part of the change. The synchronized bus reset existed only beside the slave, 900 to 1,300 um from ``u_regs``, so three spare buffers carried it there, and the change's longest new nets came out 829.8 um in the base and 1,121.3 um in ``quad`` (run record 019). A second rule therefore holds these nets near the clusters of the units that use them:

=================== ============================================================ =======================
Net                 Taken at                                                     Units that must load it
=================== ============================================================ =======================
``rst_core_sync_n`` output of the test-mode multiplexer behind ``u_reset_core``  none named
``rst_bus_sync_n``  output of the test-mode multiplexer behind ``u_reset_bus``   ``u_axil``, ``u_regs``
``rst_port_n``      output of the test-mode multiplexer behind ``u_port_reset``  ``u_axil``, ``u_regs``
``access_req``      ``Q`` of ``u_axil.access_req``                               ``u_regs``
decode              ``D`` of the five command registers, the two ``state`` bits  ``u_regs``
                    and ``host_req`` of ``u_regs``, and the enable of its access
                    clock gate
=================== ============================================================ =======================

The decode is taken at the pins that it feeds, because synthesis renames the region, register and control-write matches inside it, and each of them ends at one of these pins. A net includes the buffers and inverters that repeat it, and a fix can tap any pin of that tree. The gates of the top level belong to no unit.

The rule holds when every unit in the table loads its net and, for every load of a listed net in any unit, the cluster nearest that load lies within 180 um of a pin of the net's tree. Distances run from a cell's centre to a cluster's planned point, as for registers. A fix that changes how a net acts on a load is built in that cluster, because the metal-only stage takes the free spare nearest the pins that a gate connects. Its gates then drive the load over at most the register distance, and the only wire that the net's own driver gains is the tap. A tap must therefore stay a short wire that needs no spare buffer, inside the 250 um over which the register rule already lets a spare gate drive a register. The distance is set to the lane pitch of 180 um, so that a net meets it by passing the neighbouring cluster of a lane, and a carry like release 1.4's, three buffers and up to 1,121.3 um of wire, becomes a tap of at most 180 um. It does not grow with the wider pitch of the strips and channels, because a tap costs the same wire anywhere. A load within 180 um of its cluster meets the rule by itself, since it is a pin of the tree.

At detailed placement the farthest figure is 158.5 um in the base (``rst_core_sync_n`` in ``u_merge``, at cluster 5) and 92.7 um in ``quad`` (the same net in ``u_calib``, at cluster 25). The bus reset, the port reset, the access request and the decode lie within 88.9 um of the clusters of their loads in both revisions, so the spares meet the rule where they stand.

The floorplan check holds the count, the mix, the places, the ties and both rules, and prints the farthest figure of every net and unit.

The spares are placed and fixed before global placement (stage ``6_1_spares``). The spares, the tie cells and their nets are marked don't-touch, so that no repair, resizing or buffering changes them. Filler cells fill only the space around them.

The spare flops' clock pins are tied low like their other inputs, so the spares add no sink to the clock trees. With the flops on the trees, the 41 extra sinks in clusters away from the other registers cost 0.64 mW at 118 MHz (0.21 mW in the spares and 0.44 mW in the tree) and changed the trees enough that the two revisions' mean register arrival at the fast corner came out 55 ps apart, beyond the 50 ps that the chip's clock balance allows (run record 015). A fix that uses a spare flop therefore connects its clock pin to the nearest leaf net of the register tree of its clock that drives registers alone, behind no clock gate, with fewer than eight loads. That adds one load and a short wire to a leaf of the built tree, and moves the arrival of that leaf's registers by a few picoseconds, which the change's own sign-off times. It also connects ``D`` to the new logic, ``Q`` to the loads, and ``RESET_B`` to the synchronized reset of its clock where the new register needs a reset. A register that loads only on some cycles takes its enable through the cluster's multiplexer. The spare flop stays out of the chains, so the new register is not scanned.

The spares take 0.59% of the placeable area, and the floorplan check counts them apart: 48.9% of logic and 0.6% of spares give 49.5% for the placed base, and 52.1% and 0.6% give 52.7% for ``quad``, both within the bound of 53% (run record 018).


Revisions
---------

The base revision is the design as frozen at RTL freeze. Revision ``quad`` adds a per-pad quadratic term to the channel computation, a signed coefficient from bits [47:32] of the calibration row times the energy squared. It adds 5.8% of logic area at synthesis and one more pipeline stage. It is kept as a patch in ``eco/`` that the build applies to a copy of the RTL, and it is built from the base revision's floorplan database with the same outline, pins, macros and grid.

========= =============================== ============= ============== ================================
Revision  Channel computation             Latency       Utilization    Sign-off configuration
========= =============================== ============= ============== ================================
base      gain and offset                 12 cycles     50% at freeze  ``signoff/dap_projector.toml``
``quad``  gain, offset, quadratic term    13 cycles     52% (1.0)      ``signoff/dap_projector_quad.toml``
========= =============================== ============= ============== ================================

Each configuration includes its own limits file. The two files hold the same limits apart from the power goal, which is 10% below each revision's release 1.0 figure.


Derivative of 12 elements
-------------------------

The derivative ``e12`` is the base revision built with ``NUM_ELEMENTS`` = 12, for an instrument that maps 12 elements. The source is the base's, copied into ``build/e12/rtl`` with only the top's element count changed, and the testbench reads the count from ``ID``. It goes into a chip of its own, so it has its own outline, floorplan, clock insertion, grid, chains, spares and hand-off views. Its levels are ``dap_projector_e12`` (118 MHz) and ``dap_projector_e12_130`` (130 MHz on the same layout), with the base's clocks, modes, budgets, drop and layers, and a planned size of 27,000 cells.

The element count sets the lanes (six), the image macros (six), the matrix macros (three), the weight bus and the drain beats. The link receivers, the merge, the calibration, the image controller and the control registers do not change, since the event rate does not. Synthesis at 12 elements, at 7.692 ns as for the base:

=================== ================ ================ ==================== ====================
Unit                Base instances   ``e12``          Base cells, area     ``e12`` cells, area
=================== ================ ================ ==================== ====================
``image_lane``      8                6                6,999, 137,858 um2   5,385, 104,623 um2
``drain_stream``    1                1                2,126, 66,740        1,670, 52,102
``matrix_fetch``    1                1                571, 18,517          439, 14,712
top level           1                1                863, 7,228           724, 5,463
clock gates         106              98               207, 4,166           192, 3,848
other units         11               11               13,031, 300,542      13,009, 301,477
macros              14               11               384, 2,033,831       304, 1,582,954
Total                                                 24,135, 2,568,882    21,703, 2,063,379
=================== ================ ================ ==================== ====================

The standard cells take 480,425 um2 against the base's 535,051 um2 (89.8%), with 7,008 registers against 7,793. In the base the placed cells took 1.329 times the synthesized area (scan flops, tie cells and placement buffers), so the derivative is expected to place about 638,000 um2 of cells and 7,800 um2 of spares.

Outline
~~~~~~~

The derivative keeps the base's arrangement and its strip and channel widths, with fewer macro rows. Its south arm has three image rows in the two columns: lanes 0 to 3 face across the lower channel as in the base, and lanes 4 and 5 sit side by side in the top row, mirrored so that their pins face up into a channel of their own (130 um, as wide as the others). The west arm holds three matrix macros, ``u_cal`` facing the third across the calibration channel (70 um), and ``u_last`` alone on top, facing the core's north edge across 40 um, the least channel that the floorplan check allows in the west arm. The die is 427 um shorter than the base's, 204 um in the south arm and 223 um in the west arm, so the link strip's fence would hold the same link FIFOs and merge (203,068 um2 at global placement in the base) at 64% of its area rather than the base's 58%. The corridor beside the table column is therefore 170 um rather than 200 um, which moves the column east and widens the link strip of the west arm by 30 um, back to 58%.

=============================== ==================== ====================
Figure                          Base                 ``e12``
=============================== ==================== ====================
Die, bounding box               2,059.20 x 2,509.92  2,059.20 x 2,082.78 um
Bounding box area               5,168,427 um2        4,288,861 um2
Notch                           934.56 x 1,409.94    934.56 x 1,186.92 um (25.9%)
Core                            3,753,908 um2        3,091,378 um2
Macros with their keep-outs     2,302,524 um2        1,792,467 um2
Placeable area                  1,451,384 um2        1,298,911 um2
Expected utilization            49.6% (measured)     49.7% (646,200 um2 at 1.329 times synthesis)
Placed utilization              49.6%                49.6% (635,934 um2 of cells, 7,787 of spares)
=============================== ==================== ====================

The first placement came within 0.1 point of the estimate, so the outline was frozen as derived, with no correction. The derivative's limits hold this outline as a goal on the die area, 4,288,760 to 4,288,960 um2 of bounding box.

================================ ================== ================== ================ ===========
Macros                           Arm                Column, rows       Orientation      Channel
================================ ================== ================== ================ ===========
``u_image[0]``, ``[1]``          south              west, 1 and 2      MX, R0           130 um
``u_image[2]``, ``[3]``          south              east, 1 and 2      MX, R0           130 um
``u_image[4]``, ``[5]``          south              west and east, 3   MX, MX           130 um
``u_matrix[0]``, ``[1]``         west               1 and 2            MX, R0           60 um
``u_matrix[2]``, ``u_cal``       west               3 and 4            MX, R0           70 um
``u_last``                       west               5                  MX               40 um
================================ ================== ================== ================ ===========

The pins keep the base's edges and layers (links along the west edge, position on the notch's upright edge above the inner corner, drain and AXI4-Lite on the east edge of the south arm, clocks, resets and test at the foot of the column gap), placed by the pin placer within those regions, because the derivative's chip is planned afresh and takes no pin file of the base. At detailed placement 1,041 nets cross between the arms, against 700 in the base, most of the increase in nets of the image controller (111 against 4) and of the calibration (72 against 24), which placement spread across a corner that lies 204 um lower. Global routing of the derivative left no edge without free tracks, as in the base. The grid is the base's: Metal1 rails, TopMetal1 straps every 100.8 um as the block's supply pins, and Metal5 straps over the macros.

Clock and memories
~~~~~~~~~~~~~~~~~~

The derivative's clock insertion is its own. Built to the estimates, its register tree reached 2.31 ns at the slow corner and 1.04 ns at the fast corner before any delay cell, and its image tree reached the image macros in 0.46 ns at the fast corner. The image macros' fast lead of 0.70 ns, with the 0.05 ns that routing adds, then needs the registers' mean arrival at 1.22 ns or later at the fast corner, and the delay cells that bring the tree there, which take about 2.3 times their fast delay at the slow corner, bring it to about 2.72 ns there. The targets are therefore 2.72 and 1.22 ns, below the base's 2.90 and 1.27 ns, and the chip balances its clock to the derivative's views.

The memory roots hang on the clock port's net beside the port, together with the register tree's root, so that net must stay short. The tree builder places the register root at the tree's own centre, which lies 245 um from the port in the base and ``quad``. Built from release 1.8's source, the derivative's register root came 931 um from the port, and the wire to it on the port's net made each memory tree about 50 ps later at the fast corner, so that the image tree arrived at 0.490 ns against its target of 0.455 ns, which padding cannot reach (run record 028). A register root more than 400 um from the port is therefore driven by a ``buf_16`` beside the port, which takes the long wire off the port's net, and the root stays where the builder balanced the tree from it. The base and ``quad`` are below that distance and unchanged.

The memory clock plan keeps the base's three groups, targets and windows (section "Memory clock plan"), because the leads are set against the registers' mean arrival and not against the port, and the lane sum registers and ``last_wdata_q`` drive the macros as they do in the base. The table and last-time trunks run up the same column gap, with ``buf_16`` cells at 420, 840 and 1,260 um to the middle of the table macros and a fourth at 1,680 um toward ``u_last``, whose row lies at 1,837 um. ``make clock-plan`` holds the derivative to the same windows.

Chains and spares
~~~~~~~~~~~~~~~~~

The 7,007 scan registers form eight chains in the base's way: chain 0 holds the 99 ``clk_bus`` registers and chains 1 to 7 hold 986 or 987 ``clk_core`` registers each.

The spares follow the base's rules. The clusters lie along the same logic areas at the same pitches, and hold the same 12 cells and five ties. With one cluster in the room beside ``u_last``, as in the base, the derivative's first placement put ``u_merge`` registers 183.4 um from the core reset's tree at that cluster, above the control-net reach of 180 um, because the shorter west arm spreads the merge into that room. The room therefore has its clusters at the lane pitch (two), and the figure fell to 136.5 um. That gives 37 clusters, 444 spare cells and 185 tie cells, 2.0% of the 21,703 synthesized cells. The farthest register lies 194.2 um from a cluster (``u_merge``), within the 250 um of the rule.

Power
~~~~~

The derivative's power is estimated from the base's power by group in release 1.6 (``make power-groups``). The lanes' registers, the drain's and the matrix fetch's registers are scaled by their counts at 12 elements, the clock tree and gates by the count of registers (7,008 against 7,793), the buffers and other logic by the count of cells (21,703 against 24,135), and the macros by their accesses per cycle as below.

Each macro of the derivative is accessed as often as the same macro of the base in the workload run. ``make macro-access`` counts every cycle in which a macro is enabled, by the slot that caused it, in the bench's workload run on the source at both element counts. Per macro:

=============== ======================= ============ ============
Macro           Cause                   16 elements  12 elements
=============== ======================= ============ ============
``u_image[k]``  event read              9,200        9,210
                event write             9,263        9,263
                drain read and clear    914          914
                image clears            1,024        1,024
                host read               24           24
                enabled                 20,425       20,435
``u_matrix[m]`` event read              9,263        9,263
                host write              128          128
``u_cal``       event read              9,263        9,263
                host write              64           64
``u_last``      event read and write    18,526       18,526
                clear                   512          512
                scrub read              8,317        6,824
Run             core cycles             36,220       33,234
=============== ======================= ============ ============

The power figure is the mean over the whole workload run, not over the bench's window of 16,448 cycles, in which the counts are equal. The run also loads the tables and reads back image rows over AXI4-Lite, and that traffic follows the macro count (128 writes per matrix macro, 24 reads per image macro). At 12 elements the run is 176 host accesses and 2,986 core cycles shorter, so each macro is enabled 1.090 times as often per cycle. The image reads differ by 10 only because the bench's random pixels differ after the matrix load, so forwarding skipped 53 reads rather than 63. The last-time table is read in every slot without an event, so its count follows the run length.

The power of an SRAM macro at sign-off is not linear in its accesses. The macro's clock pin has an internal energy for each state of ``A_MEN``, ``A_WEN`` and ``A_REN`` (80.0 pJ for a write, 68.9 pJ for a read, 91.4 pJ for both), and the power analysis weights each state by the product of the three pins' duties, as if they were independent. Scaled by that product, with the duties from the counts above, the base's figures give the derivative's macros within 1%. Scaled linearly by the access rate, they fall 7% short.

====================== ========= ============== ============= ============= ==============
Group (mW, 118 MHz)    Base      By unit count  By access     By duty       ``e12``
                                                rate          product       measured
====================== ========= ============== ============= ============= ==============
Image macros           21.199    15.899         17.336        18.673        18.700
Matrix macros          2.385     1.789          1.950         2.121         2.102
Calibration macro      0.588     0.588          0.641         0.698         0.691
Last-time macro        2.269     2.269          2.338         2.396         2.404
All macros             26.442    20.546         22.265        23.888        23.896
====================== ========= ============== ============= ============= ==============

The scale factors are 1.0904 for the image macros (20,435 / 20,425 x 36,220 / 33,234) and 1.1745 by duty product (image duties 56.4%, 29.7% and 26.7% at 16 elements, 61.5%, 32.3% and 29.2% at 12). Both grades run the same cycles, so the factors hold at 130 MHz, where the image macros come to 20.571 mW against 20.600 measured. With the macros estimated by duty product the derivative comes to 42.0 mW at 118 MHz and 46.2 mW at 130 MHz, against 43.0 and 47.4 mW at sign-off (run record 027). The remaining 1.1 mW lies in the lane registers, the clock tree and other logic, and was not analysed. Figures rest on the typical-corner Liberty views of the macros and are estimates.

No access serves no function at either element count. Every enabled cycle carries an event, a drain, a clear, a host access or a scrub read, and no image read is issued where forwarding applies. Once the scrub has passed over all 512 rows, its reads in idle slots (6,068 at 16 elements, 4,751 at 12) can clear nothing more while the reference time stands still, as it does between scans with ``IDLE_LIMIT`` at 0. Their number follows the time the block spends stopped, not the element count.

What differs from the base:

- six image and three matrix macros, in three image rows and five table rows, on a die 427 um shorter;
- a corridor of 170 um, which widens the link strip of the west arm;
- two clusters in the room beside ``u_last``;
- its own pins, placed within the base's edge regions, and its own clock insertion of 2.72 and 1.22 ns.


Metal-only changes
------------------

A late fix to either routed revision can be made in the metal layers alone, on the spare cells described above.

A change is kept in ``eco/metal/`` as two files of one name: ``NAME.patch``, the RTL change, and ``NAME.gates``, the gates that implement it on spare cells. ``make metal-eco ECO=NAME`` applies the patch to a copy of the RTL in ``build/metal_eco/NAME/rtl``, synthesizes that copy for the equivalence check and sign-off, and runs the change on the revision's final database (``ECO_REVISION=quad`` for revision ``quad``, whose layout must be built first). The result is written to ``build/metal_eco/NAME`` (``NAME_quad`` for ``quad``, from ``NAME_quad.gates`` and the same patch) with its own DEF, netlist, extraction and GDS, and the revision's layout is left as it is. Where the change has test cases, ``NAME_tb.patch`` patches a copy of the testbench beside the source, and ``NAME.bench`` lists the plusargs of the runs that it adds, one run a line. The stage runs on four threads, apart from the layout stages' own count, which their stamps hold. Release 1.4 delivered the change ``reset_gates`` (run record 019), which the source holds since release 1.5. Nothing runs unless ``ECO`` is given.

The gates file has one entry a line, and ``#`` starts a comment. A net is named as in the final netlist, or as ``INSTANCE/PIN`` for the net on an existing pin, and output pins name new nets.

================================================ ===========================================================
Entry                                            Meaning
================================================ ===========================================================
``gate NAME FUNCTION PIN=NET ...``               a new gate of a kit function (``nand2``, ``inv``) in any
                                                 drive, or of a named cell; every signal pin is given,
                                                 an input as 0 or 1 for a tie net of its own cluster
``gate NAME FUNCTION@NN PIN=NET ...``            the same, on a spare of cluster NN, for a repeater of
                                                 a long new net
``flop NAME CLOCK D=NET Q=NET [RESET_B=NET]``    a new register on a spare flop, clocked from the
                                                 nearest ungated leaf net of ``CLOCK``'s tree; without
                                                 ``RESET_B`` the reset stays tied inactive
``connect INSTANCE/PIN NET``                     an existing pin moved to another net
================================================ ===========================================================

Each new cell takes the free spare of its function nearest the centroid of the pins that it connects to, and the spares are then swapped while that shortens the summed distance. The spare's inputs move from their tie nets to the change's nets, and a spare flop's clock moves to the leaf net found for it. The touched nets lose their wires and are routed again in Metal1 to Metal5 by an incremental global route and the detailed router. No cell is added, moved or resized and the grid is not touched, so a tie cell left without a load stays in place. The stage fails if a cell finds no free spare of its function, if a named net or pin does not exist, if a touched net drives more than 8 loads, if any cell, place, master, pin outside the change or supply shape differs after the change, or if the router leaves a rule or antenna violation. The router may move a few neighbouring signal wires to make room. That changes only metal, and those nets are listed with the changed ones in ``changed_nets.txt``.

``make metal-eco-timing`` extracts the changed layout and times the paths through the changed nets at both grades. ``make metal-eco-eq`` proves the changed netlist equal to the patched RTL in two steps: ``flow/eco_netlist.py`` makes the change's connections in the revision's placed netlist, finding each routed net there through its driver and the repeaters that later stages added, and the changed routed netlist is proved against that netlist, which is then proved against the patched RTL with the hints of the revision's synthesis. Proved against the RTL directly, ``quad``'s routed netlists leave the quadratic term's product undecided, and ``make metal-eco-signoff`` runs ``signoff/dap_projector_eco.toml`` and ``signoff/dap_projector_eco_130.toml``. These include the limits of the changed revision, are named after them (``dap_projector-eco`` to ``dap_projector_quad_130-eco``), name the patched RTL and testbench through a design file that make writes, and compare the layout with the revision's final DEF in their ``[frozen]`` table. Cells, placement, the clock tree apart from the spare flops that join it, ports, pins, outline and everything on TopMetal1 and above must be as before. ``make metal-eco-base-layers`` compares every layer that is not metal or via in the GDS before and after, and ``make metal-eco-reset-paths`` times the paths from each synchronized reset through the clear pins on the changed layout, as ``make reset-paths`` does on a layout of the stages. ``make metal-eco-faults`` runs the stage on four changes in ``tests/cases/metal_eco`` that it must refuse. The stage was qualified on a trial change that is not delivered (run record 017), and again on the release 1.5 layouts with the trial ``flush_gate``, which ``make eco-trial`` makes and checks on both revisions (run record 021).

A release that delivers a change hands off the changed layouts of both revisions. ``HANDOFF_SOURCE`` selects the layouts that the hand-off targets take: ``release``, the default, for the layouts as the stages built them, or ``eco`` for ``build/metal_eco/NAME`` and ``build/metal_eco/NAME_quad``, where ``HANDOFF_ECO`` names the change. A changed layout's folder has no layout stage rules, so make reads its files as they stand and never runs a stage in it, and ``LAYOUT_FROZEN=1`` reads any other layout folder the same way. Make fails where a file of the changed layout is missing, where its extraction is older than its database, or where the digests in its ``metal_eco.inputs`` no longer match the revision's final database, the gates file and the stage's scripts. The change must then be made again.

* ``make handoff`` writes and checks the views of both changed layouts. Each grade's report comes from the change's sign-off runs (``build/signoff/eco_NAME``, ``eco_NAME_130``, ``eco_NAME_quad`` and ``eco_NAME_quad_130``), and the read-back requires it to be a run of the revision's own change configuration at that grade that lists the handed-off final DEF among its inputs with the DEF's present digest. A copy of the views that holds the other revision's reports must fail on the reports.
* ``make dropin-compare`` compares each changed final DEF with the earlier release's and lists the spares that the change took. A spare is taken when one of its inputs has left its tie net or its output drives a net. The list must equal the spares that the stage reports taken in ``metal_eco.log``, and it must be empty for a layout as the stages built it.
* ``make clock-agreement`` measures the clock insertion of both changed layouts and of the layouts that they change, applies the 50 ps rule to the changed layouts, and prints the chip's mean register arrival of each clock and corner for both pairs side by side.
* ``make eco-pictures`` draws each changed layout dimmed, with the taken spares in red and the wires of the nets in ``changed_nets.txt`` in yellow, into ``final.png`` of the change's folder, and copies the pictures to ``doc/images/layout_eco.png`` and ``layout_eco_quad.png``.


Unknown-value reset test
------------------------

Timing does not follow a path from a clear pin through its register, so in the core cycle in which a reset asserts, whatever a cleared register drives settles at a time that no check bounds. The unknown-value reset test runs the bench with that uncertainty turned into unknown values, in four states, on the source or on a final netlist. It lives in ``tests/reset_x``.

The model is made from a final layout and is written to ``build/reset_x/NAME`` with the lists it comes from. ``reset_x_lists.tcl``, run by the router's timer on ``final.odb``, lists the resets, every register with its clock, its clock gate and the resets that reach its clear pin, and every clock gate, macro and output port with its clock. A reset is a two-flop synchronizer, or a latch that a synchronizer drives and whose output reaches clear pins. The port reset ``u_port_reset`` is such a latch, so the registers of ``ctrl_regs`` and the slave's ``ready_enable`` are listed as cleared by the port reset and not by the core synchronizer. ``reset_x_model.py`` reads these lists with the setup tables that ``flow/reset_paths.tcl`` writes at the slow corner for both grades, and writes ``missing.tsv`` and the SystemVerilog that the test's top module includes. The tables have one section for each reset. The port reset's paths start at the latch, and a core reset that reaches the latch while it is open adds the time that it borrows. An endpoint of the port reset that the core synchronizer clears is classed as a cleared register, because the core reset asserts no later than the port reset.

A reset R asserts at edge e, the edge at which R's second stage falls or, for the port reset, the bus edge at which the latch passes the core reset. That is the core reset's own edge when it is a bus edge, and the next edge otherwise. The model takes these rules:

- The cleared registers of R are the registers whose clear pins R reaches.
- An endpoint misses when its row has negative slack at either grade and is not gated. A gated endpoint is one that R also reaches without a clear pin, as at the gates of design review rows P2 and P4 and at the port reset's own gate of the ready outputs. The capture edge is the first edge of the endpoint's clock after e. The timer times a bus endpoint of the core reset for an e between bus edges, so when e is a bus edge a core period is added to its slack before it is judged. The port reset always asserts at a bus edge, and its slacks are judged as they stand.
- At its capture edge, a register that misses takes an unknown value if its clock ticks at that edge, and holds it until it next loads. Behind a clock gate that misses, the gate may or may not pass, so each register is made unknown where its data differs from its output, and wholly unknown where its own data pin misses too. A register that an asserted reset holds at its clear pin keeps its value.
- A checked output or SRAM enable whose path misses is judged at its sampling edge on the value that it takes with R's cleared registers unknown. Those registers are made unknown for 0.1 ns shortly before the edge and are given back their cleared values before it, so that no register sees the window. Every other output is judged on its settled value.

In the source, a register is made unknown by forcing and releasing its variable, and for a clock gate that misses the gate is made to pass at that edge, so that each register behind it shows the value that it would load. In a netlist the flop's notifier is toggled, which leaves the flop unknown until its next load. The kit's latch table ignores its notifier while the latch is open or closed, so a clock gate that misses is modelled through the data and output pins of the flops behind it. The port reset is read at the latch's output in both. At time 0 the test fills every macro with a random word in each row, as silicon powers up with some value in every bit. Unknown rows would not be the reset paths' doing, and in a netlist they never clear, because the scrub reads them and the last-time table's write mask then carries the unknown into every later write. Note that an unknown condition of an ``if`` statement takes the ``else`` branch in the source, which can hide an unknown that the netlist shows.

The checks below are made at every edge of the output's clock. For every check but the ready checks, a reset counts as asserted from the first edge after e until its release. Outside a reset the outputs are judged from the first reset that the run applies, because SRAM contents are unknown until the host has cleared the tables after power-up.

========== ================================================================================================
Check      Fails when
========== ================================================================================================
ready      ``axil_awready``, ``axil_wready`` or ``axil_arready`` is unknown, or high at a bus edge from the
           second core edge after either internal reset asserts
ready_p3   the same, at the two bus edges that follow a core reset asserted between bus edges (design
           review row P3). At the first of them the ready outputs may be high, but they must be known with
           the core reset's cleared registers unknown wherever their paths through a clear pin miss
link       a ``linkN_ready`` is unknown, or high while the core reset is asserted
drain      ``drain_tvalid`` is unknown, or high while the core reset is asserted
sram       ``A_MEN``, ``A_WEN`` or ``A_REN`` of a macro is unknown, or high while the core reset is
           asserted
command    ``cmd_start``, ``cmd_flush``, ``cmd_clear_image``, ``cmd_clear_last`` or ``counters_clear``
           of ``u_regs`` is unknown, or high for a command that the last accepted write did not carry
response   a response's valid or code is unknown, or SLVERR answers an access that no core reset met
========== ================================================================================================

The response check assumes that the host makes no access which the specification answers with SLVERR, so the test takes only the bench's reset runs. ``test=reset_access`` clears the tables, then asserts the core reset, the bus reset and both around a table read (``u_cal``), a register read (``START_PIXEL``) and a ``START`` write. The internal reset asserts in turn at every core edge from two cycles before the bus edge at which the access is presented to three cycles after its response. ``test=reset_core``, ``test=reset_bus`` and ``test=reset_both`` apply their reset once in mid-traffic and then in each core cycle of four kinds of access. After each reset the bench checks the outcome with its own model. The verdict is ``RESET-X PASS`` when every check has judged something and failed nothing, a reset was applied, and the bench has ended in ``BENCH PASS``. The ready_p3 check is not judged in a run that asserts no core reset (``test=reset_bus``). A run stops once 500 checks have failed. Its log lists each group of registers that the run made unknown, with the number of bits, those still unknown at the end and whether a check failed after it, and each group of the model that it never made unknown.

================================ ===============================================================================
Variable of ``make reset-x``     Values
================================ ===============================================================================
``RESET_X_DESIGN``               ``source`` (default), or ``netlist`` for the layout's ``final.v`` with the
                                 kit's cell models
``RESET_X_REVISION``             ``base`` (default) or ``quad``
``RESET_X_SOURCE``               ``release`` (default) for the revision's source and layout, or
                                 ``release_1v4`` for release 1.4's source, with the layouts of release 1.4 in
                                 ``build/release_1v4`` or its saved inputs
``RESET_X_FROM``                 ``layout`` (default), or ``saved`` for the saved inputs below
``RESET_X_CHANGE``               ``none`` (default), or a metal-only change whose layout is in
                                 ``build/metal_eco``
``RESET_X_ARGS``                 the bench's plusargs, by default ``+test=reset_access``
================================ ===============================================================================

The source is the revision's (for ``quad`` patched with ``eco/quad.patch``). Release 1.4's source is the same copy patched back with ``tests/reset_x/release_1v4.patch``, which holds the source difference between the commits before and after the port reset latch, and release 1.4's layouts are the changed layouts of its metal-only change. The layout's reset path tables are made again when its database, its extraction or ``flow/reset_paths.tcl`` change.

The inputs of each revision's model, the lists and the rows of the two tables that miss setup, are also kept in ``tests/reset_x/inputs`` (``base_release``, ``quad_release``). ``make reset-x-save`` writes them from the release layouts, ``make reset-x-saved-check`` fails where they differ from those layouts' inputs, and ``RESET_X_FROM=saved`` takes them, so that the test runs on the source without a layout. Release 1.4's inputs are kept as ``base_release_1v4`` and ``quad_release_1v4``.

``make reset-x-checks``, in ``make signoff``, runs the four reset runs on the source and the final netlist of both revisions, release 1.4's source of both revisions from its saved inputs, which must fail the ready_p3 check and pass every other (``make reset-x-expect RESET_X_EXPECT=ready_p3``), the saved-input check and ``make reset-x-fault``. ``make reset-x-quick``, in ``make test``, runs the four reset runs and release 1.4's source from the saved inputs. ``make reset-x-fault`` checks the test itself. A list with no register must stop the model, and a list that names a register missing from the design must stop the simulation. Six copies of the source, each with one rule broken (a ready output held high in the bus reset, a link ready, the stream valid and the ``u_last`` enables each held high in reset, ``CLEAR_LAST`` raised by ``START``, and every read answered SLVERR), must each fail the check that guards it.


Sizes and margins
-----------------

Outline
~~~~~~~

Utilization is the standard-cell area over the placeable area, which is the L-shaped core less each macro and its 10 um keep-out. About 0.55 mm2 of standard cells (estimate below) at 50% needs 1.10 mm2 of placeable area. The macros cover 13 x 784.48 x 191.34 + 416.64 x 191.34 um2 = 1.951 + 0.080 = 2.031 mm2 (sizes from their LEF). A 10 um keep-out adds 804.48 x 211.34 - 784.48 x 191.34 = 19,916 um2 for each large macro and 12,560 um2 for the small one, 0.271 mm2 in all. The core is therefore 1.10 + 2.031 + 0.271 = 3.40 mm2. The first estimate of about 8% more logic for ``quad`` gave 54% in the same placeable area. Synthesis measured 5.8% more logic area (31,033 um2, run record 005), and the placed cell area grows by 4.6% (run records 006 and 007), because scan flops, tie cells and buffers are the same in both revisions. At the base's 50% that is 52.3%, so ``quad`` is expected at 52% of the same placeable area, within 1 point as for the base.

The first-planned widths give a core of about 3.44 mm2, 1% above the derived figure. Its die is about 1,920 x 2,520 um = 4.83 mm2, less a notch of about 915 x 1,420 um = 1.30 mm2. Its placeable area is about 1.14 mm2, which 0.55 mm2 of cells would fill to 48%. RTL freeze sets the outline from the synthesized area.

The cell area is estimated from the registers, which dominate. Each register becomes a scan flop of 63.5 um2, and the block has about 6,300 of them: 2,304 in the link registers and FIFOs, 1,792 in the lanes (output, sum and drain registers and 32 weight bits each), 1,024 in the drain buffers and about 1,200 elsewhere. That is 0.40 mm2, and the logic between them adds about 0.15 mm2.

=========================== ============================================== ============== ===============
Region                      Contents                                       Cells (mm2)    Placeable (mm2)
=========================== ============================================== ============== ===============
West strip, full height     link registers, FIFOs, merge                   0.18           0.20
West arm channels           ``calib``, table and matrix output registers   0.05           0.18
Column gap, full height     ``image_ctrl``, bus repeaters, clock trunk     0.03           0.24
South arm channels          eight lanes                                    0.15           0.36
East strip                  drain buffers, ``drain_stream``, control       0.13           0.13
Elsewhere                   synchronizers, clock gates, scan enable tree   0.01
Total                                                                      0.55           about 1.1
=========================== ============================================== ============== ===============

On these estimates the two strips are nearly full, while the west arm's channels and the column gap are lightly used. Placement may therefore move FIFO entries into the west arm's channels and the control registers into the column gap, and the first placed run settles the split. If the outline cannot hold what placement needs, the arrangement changes and the utilization target does not.

South arm channels
~~~~~~~~~~~~~~~~~~

A lane holds 224 scan flops (14,200 um2) and about 5,000 um2 of adders and selects, about 19,000 um2 in all. Each channel holds the four lanes of the macros that face it, about 77,000 um2. A channel of 134 um between macro edges leaves 114 um of rows after the keep-outs, 2 x 784.48 x 114 = 178,000 um2 across both columns, so the lanes fill 43% of it before the clock tree and timing repair. Channels of 87 um, as four macro rows in a lower south arm would leave, are 56% full before either (row R6 of the design review table).

Corner crossing
~~~~~~~~~~~~~~~

About 340 wires cross between the arms, all from registers.

========================================================== =========
Bus                                                        Wires
========================================================== =========
Weights, half a matrix row per cycle                       128
Event pixel and slot controls                              about 30
Scan position                                              21
Retirement stamps and handshakes                           about 15
Host table bus (address, write data, strobes, read data)   about 90
Configuration and counter strobes                          about 60
========================================================== =========

Vertical wires use Metal2 and Metal4 at a 0.48 um pitch. The 110 um column gap has 229 tracks on each layer and the 90 um west strip 188, 834 in all where the arms meet. The weights, slot controls, position and retirement buses (about 195 wires) take the gap, and the host and configuration buses may take either. The crossing thus needs about 40% of the vertical tracks there, which leaves the rest to the nets of the cells there. Sending the weights as two halves of 128 bits in the slot's two cycles, rather than 256 bits in one, saves 128 of these wires (row R7). This is an estimate, and the global-route congestion map of the first placed run checks it.

SRAM read at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table macros are the tightest, with the least lead (memory clock plan).

================================================================= ======== ========
Item (ns)                                                         8.474    7.692
================================================================= ======== ========
Table macro's clock ahead of the capture register (slow lead)     +1.10    +1.10
Setup uncertainty                                                 -0.25    -0.25
Setup of the capture register (scan flop)                         -0.34    -0.34
``A_CLK`` to ``A_DOUT``, worst entry of the slow table            -6.73    -6.73
5% late derate on the access                                      -0.34    -0.34
Derate on the tree branches that launch and capture do not share  -0.20    -0.20
Wire from ``A_DOUT`` to the register at the pins                  -0.05    -0.05
Slack (estimate)                                                  1.66     0.88
================================================================= ======== ========

The image macros lead by about 0.5 ns more and gain that much. In ``quad`` the matrix read measured +0.16 ns at 130 MHz with a slow lead of 1.13 ns (run record 022), about 0.7 ns below this estimate, from the read registers' own placement and wire; the lower end of the table window keeps that read above +0.1 ns. The lead costs the paths into the macros the same time. For the address and controls of an image macro, 7.692 - 1.70 - 0.25 uncertainty - 0.97 setup (``A_WEN`` and ``A_MEN``, worst entry) - 0.47 clock-to-Q with derate - 0.2 clock derate leaves about 4.1 ns for logic and wire, which is ample for registered addresses.

SRAM input hold
~~~~~~~~~~~~~~~

The sum register drives ``A_DIN`` directly, so its output first changes the lead plus its clock-to-Q after the SRAM's edge. The leads are the image macros' (memory clock plan). The clock derates take 0.10 M less 0.05 L (0.09 ns fast, 0.21 ns slow) off these margins, and a sum register that arrives early takes its own offset, as the memory clock plan's formula counts.

========================================================== ============== ==============
Item (ns)                                                  Slow           Fast
========================================================== ============== ==============
SRAM clock ahead of the sum register                       about 1.6      0.70
Clock-to-Q of the sum register, minimum, 5% early derate   0.26           0.11
Hold on ``A_DIN``                                          -1.05          -0.41
Hold uncertainty                                           -0.05          -0.05
Margin before clock derate (estimate)                      0.76           0.35
========================================================== ============== ==============

Where a layout leaves a miss, hold repair adds delay on ``A_DIN``, whose setup slack is several ns because its setup requirement is negative. With the SRAM clock only 0.5 ns early, the same sum misses by 0.2 to 0.35 ns at the slow corner on every image data pin, depending on the sum register's load (row R11 of the design review table).

Latency
~~~~~~~

========= ============================================= ======= =======
Revision  Link register to image write, no waiting      Limit   Margin
========= ============================================= ======= =======
base      12 cycles (E0 to E12)                         16      4
``quad``  13 cycles (E0 to E13)                         16      3
========= ============================================= ======= =======

Events that wait behind others take longer (all four links at once put the fourth event 6 cycles later). The retirement rule, not this limit, keeps them from being drained early.

Drain rate
~~~~~~~~~~

A drain place is busy from the slot's issue at E2 to the acceptance of the pixel's last beat. The row is read at E9 and reaches the drain registers at E11, and the eighth beat is accepted no earlier than E19 (the first at E12), so a place is busy for at least 17 cycles. Sustaining one pixel every 8 cycles with a busy time of B cycles needs ceil(B / 8) places. B is at least 17, so two places cannot sustain the rate, and the third drain would have to wait or overwrite a pixel while ``drain_tready`` is low (row S1 of the design review table). Three places serve while B is 24 cycles or less.

Supply drop
~~~~~~~~~~~

The limit is 3% of the supply on each rail. At the typical corner, where the drop is judged, that is 36 mV of 1.20 V, and at the slow corner 32.4 mV of 1.08 V. It applies to the drop inside the block, from the TopMetal1 feed points to the cell rails. The chip's drop down to those points adds to it.

Throughput
~~~~~~~~~~

The merge issues one slot every two cycles, and events take all slots that drains do not, so the core spends 2.0 cycles per accepted event outside drain slots while events wait. That is 59 M events/s. With drains at their full rate of one pixel every 8 cycles, one slot in four drains and events get 44 M/s. The sign-off figure ``bench_cycles_per_event`` (at most 2.0) is measured by the testbench's sustained workload run.


Sign-off names
--------------

=============================== =====================================================================
Item                            Name
=============================== =====================================================================
Level and limits                ``dap_projector``, ``signoff/dap_projector.limits.toml``
Revision configurations         ``signoff/dap_projector.toml``, ``signoff/dap_projector_quad.toml``
Modes                           ``func``, ``shift``
Clocks                          ``clk_core``, ``clk_bus``
Corners                         slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
Throughput figure               ``bench_cycles_per_event``, at most 2.0
=============================== =====================================================================
