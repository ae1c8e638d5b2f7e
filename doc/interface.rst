Projector interface
===================

The projector takes detector events from four links, calibrates each one to an energy channel, weights it by the element matrix and adds the weights into its pixel in every element image. Pixels that the scan has left are streamed out and cleared. This document gives what is seen at the ports and in the registers, fully enough to build a reference model and a testbench from it. ``NUM_ELEMENTS`` (N below) is 16 in the delivered design and may be set from 12 to 16. Image macros number ceil(N/2) and matrix macros ceil(N/4).

Clocks and resets
-----------------

=============== =========== ==================================================================================
Port            Period      Notes
=============== =========== ==================================================================================
``clk_core``    8.474 ns    all event, table, image and drain logic
``clk_bus``     16.948 ns   AXI4-Lite slave, clk_core divided by two, rising edges aligned, each edge within
                            the skew limits of the integration notes, "Clocks"
``rst_core_n``  active low  core domain reset
``rst_bus_n``   active low  bus domain reset
=============== =========== ==================================================================================

Both clocks must run while either reset is asserted. Each reset is taken into its own domain through a two-stage synchronizer that synchronizes assertion as well as release, so the internal reset asserts two clock edges after the port falls and releases two edges after it rises. A reset clears registers only after a clock edge. The synchronized core reset also closes every SRAM macro and holds every ``linkN_ready`` and ``drain_tvalid`` low directly, so each of them is low at the first clock edge after the internal core reset asserts, and an SRAM row is never disturbed by a reset.

===================================== ==================================== ====================================
Item                                  Core reset alone                     Bus reset alone
===================================== ==================================== ====================================
Link registers, FIFOs, pipeline       emptied, events in them are lost     unchanged
Registers, counters, pointers         reset values                         unchanged
Scan                                  stopped (``RUNNING`` = 0)            unchanged, keeps running
Drain stream                          ``drain_tvalid`` low; a pixel being  unchanged
                                      streamed is cut off without
                                      ``drain_tlast``
SRAM contents                         contents kept                        contents kept
AXI4-Lite slave                       ready outputs low; an accepted       returns to idle; a pending response
                                      access completes with SLVERR at the  is lost
                                      next bus edge
Link ready outputs                    low                                  unchanged
===================================== ==================================== ====================================

While either internal reset is asserted, every AXI4-Lite ready output (``axil_awready``, ``axil_wready``, ``axil_arready``) is low at every bus edge from the second core edge after it asserts. The internal core reset reaches the AXI4-Lite port and the control registers at the first bus edge at or after it asserts, and at the first bus edge at or after it releases. A transfer that completes at the bus edge at which it arrives is answered with SLVERR, and no transfer is taken after that edge until the ready outputs open again, at the bus edge after the release. The host may present an access at any time while it asserts either reset. While the core reset is asserted, every ``linkN_ready`` and ``drain_tvalid`` is low. A write that the slave accepted before a bus reset, and that the core has already started, may or may not take effect; the order is free.

From the first core edge after the internal bus reset asserts until it releases, the core starts no access, no command (``START``, ``FLUSH``, ``CLEAR_IMAGE``, ``CLEAR_LAST``, ``CLEAR_COUNTERS``) and no table request, and prepares no error response from the slave's access registers. A table request raised before that edge completes. A write that the core had not started by that edge does not take effect, and no register or table row takes part of it. The synchronized bus reset reaches these registers as a data signal, so a bus reset that meets an access can never start a command that the host did not write.

The minimum low time of each reset port is 16 ``clk_bus`` cycles (32 ``clk_core`` cycles). This covers the two-stage synchronizer in each domain, the longest table access in the core (under 20 core cycles) and the SLVERR completion. After both ports are high, the slave accepts an access presented in any later bus cycle. After a bus reset too, the ready outputs open at the bus edge after the internal release, so an access that waits is taken at the second bus edge after it. An access presented earlier is held by its valid signal, as AXI4-Lite requires, and is then accepted.

SRAM contents are unknown after power-up and survive both resets. The host clears the image and last-time tables (``CLEAR_IMAGE`` and ``CLEAR_LAST``) after power-up and after every core reset, before the next scan.

Ports
-----

============================ ===== ========== ===========================================================
Port                         Dir   Clock      Function
============================ ===== ========== ===========================================================
``linkN_valid``              in    clk_core   event link N (0 to 3) has an event
``linkN_ready``              out   clk_core   event link N is accepted on a cycle with valid and ready high
``linkN_data[63:0]``         in    clk_core   event word
``pos_valid``                in    clk_core   ``pos_pixel`` holds the scan position
``pos_pixel[19:0]``          in    clk_core   pixel index of the scan position
``drain_tvalid``             out   clk_core   AXI4-Stream valid
``drain_tready``             in    clk_core   AXI4-Stream ready
``drain_tdata[63:0]``        out   clk_core   two 32-bit sums
``drain_tlast``              out   clk_core   last beat of a pixel
``drain_tuser[19:0]``        out   clk_core   pixel index, the same on every beat of a pixel
``axil_*``                   both  clk_bus    AXI4-Lite slave, 16-bit byte address, 32-bit data
``scan_en``                  in    shift      scan shift enable, 0 in functional mode
``test_mode``                in    shift      bypasses the reset synchronizers, 0 in functional mode
``scan_in[7:0]``             in    shift      scan chain inputs
``scan_out[7:0]``            out   shift      scan chain outputs
============================ ===== ========== ===========================================================

The AXI4-Lite ports are ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[15:0]``, ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``, ``axil_arvalid``, ``axil_arready``, ``axil_araddr[15:0]``, ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]`` and ``axil_rresp[1:0]``. There are no protection ports.

Event links
-----------

An event word holds these fields.

========== ======== ==================================================
Bits       Field    Meaning
========== ======== ==================================================
[8:0]      pad      detector pad, 0 to 383 in range
[22:9]     energy   pulse height, unsigned
[23]       pileup   the front end flagged the event
[43:24]    time     timestamp, 20 bits, counts modulo 2^20
[63:44]    pixel    pixel index, 20 bits
========== ======== ==================================================

Each link has an input register and an 8-deep FIFO. ``linkN_ready`` is high when the scan is running, no jump or flush is in progress, the core is out of reset and link N has room. The link holds ``linkN_ready`` low otherwise, and an event is held at the link by its valid signal until it is accepted. The four FIFOs are served round-robin. Events from one link keep their order. Events from different links are merged in an order that the round-robin gives and that the specification leaves free.

Event processing
----------------

Every event is either added to the images or dropped and counted in exactly one drop counter. The checks are made in this order, and the first that fails names the counter.

======== ================= ======================================================================
Order    Counter           The event is dropped when
======== ================= ======================================================================
1        ``DROP_PAD``      pad is 384 or more
2        ``DROP_FLAG``     the pileup bit is set
3        ``DROP_RESOLVE``  it follows the last event on its pad within ``RESOLVE_TIME``
4        ``DROP_PIXEL``    its pixel is outside the window
5        ``DROP_CHANNEL``  its channel is below 0 or above 511
======== ================= ======================================================================

An event that passes every check is counted in ``ACCEPTED`` and adds, for each element e, the signed weight of element e in its channel's matrix row to the 32-bit sum of element e at its pixel. A sum saturates at -2^31 and 2^31-1.

Calibration
~~~~~~~~~~~

The calibration row of the pad holds gain in bits [15:0] (unsigned), offset in bits [31:16] (signed) and, in revision ``quad`` only, the quadratic coefficient in bits [47:32] (signed). The base revision ignores bits [63:32].

::

    value   = energy * gain + offset * 256                       (base)
    value   = energy * gain + offset * 256 + floor(coef * energy^2 / 2^14)   (quad)
    channel = floor(value / 2^16)

All arithmetic is exact signed arithmetic. A gain of 2^16 / 48 maps 1 eV energy units to 48 eV channels.

Resolving time and extended time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timestamps wrap every 2^20 ticks. The block keeps a 31-bit reference time T, 11 wrap bits above 20 time bits, which is 0 after a core reset. Each event, in the order of the merge, is given the extended time t, the unique 31-bit value with t mod 2^20 equal to its timestamp and (t - T) mod 2^31 either below 2^19 or at least 2^31 - 2^19. T then becomes t if (t - T) mod 2^31 is below 2^19. Every event updates T, dropped ones included.

When no event has been merged for ``IDLE_LIMIT`` core cycles, T advances by 2^21 (two wraps) and the count starts again. The count runs whether the scan runs or not, and a new ``IDLE_LIMIT`` applies to the count as it stands. ``IDLE_LIMIT`` = 0 turns the advance off and stops the count where it stands, though each merged event still restarts it from zero. The host sets ``IDLE_LIMIT`` below the number of core cycles in half a wrap, so that a quiet period never leaves T behind the timestamps.

The last-time table holds one row per pad: time in bits [19:0], a valid flag in bit 20 and the wrap count in bits [31:21], so that bits [31:21] and [19:0] together form an extended time s. An event whose pad is in range writes its extended time and valid = 1 to its pad's row, whether it is dropped or not. An event with pad below 384 is dropped for resolving time when the row is valid and (t - s) mod 2^31 is below ``RESOLVE_TIME``. A row that was cleared therefore never causes a drop.

Rows that are not refreshed would alias after 2^31 ticks. Every merge slot that carries no event and does not use the last-time table (drain, image clear, idle, and host accesses to other tables) also reads one row of it, in turn, and clears its valid flag when (T - s) mod 2^31 is 2^21 or more. Each row is visited at least once every 512 such slots, so a scan that drains pixels keeps every row valid only while it is younger than two wraps. A host read of the last-time table may find the valid flag cleared on a row that is two or more wraps old.

Window and pixel range
~~~~~~~~~~~~~~~~~~~~~~

The image macros hold a window of 512 pixels, R to R+511, where R is the retire pointer. Pixel p uses image row p mod 512. An event is in range when (pixel - R) mod 2^20 is below 512, with R as it stands when the event reaches the range check. R advances by one as each drain slot reaches that check, in order with events, so every event issued before a drain slot is written before the drain reads that row, and an event issued after the drain of pixel p is out of range for p.

Scan position, drain and retirement
-----------------------------------

The scan position P is taken from ``pos_pixel`` on every cycle with ``pos_valid`` high while the scan runs. While the scan is stopped, or from the core cycle in which ``FLUSH`` takes effect until the scan stops, ``pos_valid`` is ignored. The position is beyond pixel p when (P - p) mod 2^20 lies from 1 to 2^19 - 1.

A drain pointer D names the next pixel to drain. Pixel D is drained when all of these hold:

* the scan runs, with no jump or flush in progress,
* the position has been beyond D for at least 16 cycles,
* every event that entered a link register before the position passed D, or at the edge at which that position update was taken, has been issued by the merge,
* a drain place is free.

The block may wait longer than this, but it sustains one drain every 8 cycles while the position leads and ``drain_tready`` is high. An event that enters a link register after the position passed its pixel is either added to that pixel or dropped as out of range; the order is free. An event that enters after the drain of its pixel was issued is dropped as out of range.

A drain slot reads the pixel's row in every image macro, writes zero to it and forwards zero to a following event on the same row. A drain or event slot that follows a full-row write of the same row takes the written sum and issues no read. D advances when the slot is issued, and R when it reaches the range check.

Drain stream
~~~~~~~~~~~~

Each drained pixel is sent as ceil(N/2) beats. Beat k carries the sum of element 2k in ``drain_tdata[31:0]`` and of element 2k+1 in ``drain_tdata[63:32]``. When N is odd, the upper half of the last beat is zero. ``drain_tlast`` is high on the last beat and ``drain_tuser`` holds the pixel index on every beat. Pixels are sent in the order they are drained, which is increasing pixel index modulo 2^20. The stream keeps to AXI4-Stream: data, user and last are stable while valid is high and ready is low. While ``drain_tvalid`` is low, the other stream outputs carry no meaning.

The element count sets the beats of a pixel:

========== =============== ==================== ==============================
Elements   Beats per pixel ``drain_tlast`` beat Upper half of the last beat
========== =============== ==================== ==============================
12         6               5                    element 11
13         7               6                    zero
14         7               6                    element 13
15         8               7                    zero
16         8               7                    element 15
========== =============== ==================== ==============================

The beat counter has three bits at every element count. A reset clears it, and in functional operation it never passes the last beat. A scan shift can leave it at a count past the last beat (6 or 7 at 12 elements, 7 at 13 and 14). The next pixel then starts with beats of zero data, with ``drain_tlast`` low and ``drain_tuser`` set, until the counter wraps to zero, and its own beats follow in order. A reset after test mode avoids these beats.

There are three drain places: two buffers of one pixel (512 bits at 16 elements) and the lanes' drain registers. A place is reserved when a drain slot is issued and released when the pixel's last beat is accepted, so no pixel is ever lost while ``drain_tready`` is low.

Scan control
~~~~~~~~~~~~

``START`` is taken only while the block is stopped. It loads D, R and P with ``START_PIXEL``, restarts the retirement wait and opens the links. Only a ``pos_valid`` received after the start changes P, and one in the core cycle in which ``START`` takes effect is ignored.

A jump is a position update to P with (P - D) mod 2^20 from 512 to 2^19 - 1, where D counts every drain issued up to and including the core cycle of the update. No drain at the normal pace is issued after that cycle. Every ``linkN_ready`` is low from the cycle after the update, the merge issues every event already in the link registers and FIFOs, and then drains every remaining pixel of the window, D to D+511, without the 16-cycle wait. This is the window as it stands once the drains in flight have reached the range check. When the last of these drains reaches the range check, D and R are loaded with the position J that started the jump. A position update during a jump changes P only. If P is then a jump away from J, with (P - J) mod 2^20 from 512 to 2^19 - 1, the links stay closed and another jump starts at once, which drains J to J+511. Otherwise the links open again. Events held at a link meanwhile are accepted once the links open and are checked against the window that then holds. One whose pixel the position has already passed is added to that pixel or dropped for pixel range, and the order is free. Pixels then drain at the normal pace.

``FLUSH`` is taken only while the scan runs with no jump or flush in progress in the core cycle in which it takes effect, so a jump started by a position update in the cycle before refuses it with SLVERR. A position update in the cycle in which ``FLUSH`` takes effect is ignored. The links are closed, the merge issues every event already accepted, and then drains every pixel from D up to ``FLUSH_PIXEL`` that lies in the window D to D+511, with D counted as for a jump, without the position wait. If (``FLUSH_PIXEL`` - D) mod 2^20 is 2^19 or more, no pixel is drained. ``FLUSH`` takes ``FLUSH_PIXEL`` as it stands in the core cycle in which the command takes effect, and a later write to it applies to the next ``FLUSH``. Then every image row is cleared, so that no count from beyond the last pixel stays in the images, and the scan stops. After a flush, D and R name the pixel after the last one drained, and ``CLEARING`` stays low during the flush's own clear. Events held at a link by their valid signal when a flush stops the scan are accepted after the next ``START`` and checked against the new window.

After a core reset the scan is stopped, and no drain is issued until a new scan starts. While the scan is stopped the links are held not ready.

Throughput and latency
----------------------

The merge issues one slot every two cycles. Events take every slot that a drain, clear or host access does not, so the core spends at most 2.0 cycles per accepted event outside drain slots while events wait. An event that waits for no other is written to its image row 12 core cycles after it enters its link register (13 in revision ``quad``). An event that arrives on an odd cycle waits one cycle more, and each slot issued ahead of it adds two. ``MAX_LATENCY`` reports the longest such time seen over the events added to the images.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. Writes to read-write registers honour ``axil_wstrb``. Fields not listed read as zero and ignore writes. A write to a read-only register is answered OKAY and changes nothing.

========= ================= ====== ======== =========================================================
Address   Name              Access Reset    Fields
========= ================= ====== ======== =========================================================
0x0000    ``ID``            RO     see text [7:0] N, [11:8] revision (0 base, 1 quad), [31:16] 0xDA90
0x0004    ``CONTROL``       WO     0        commands, see below, reads as zero
0x0008    ``STATUS``        RO     0x4      see below
0x000C    ``START_PIXEL``   RW     0        [19:0] first pixel of the next scan
0x0010    ``FLUSH_PIXEL``   RW     0        [19:0] last pixel of a flush
0x0014    ``RESOLVE_TIME``  RW     0        [18:0] resolving time in ticks
0x0018    ``IDLE_LIMIT``    RW     0        [23:0] core cycles without an event before T advances
0x001C    ``POSITION``      RO     0        [19:0] P
0x0020    ``RETIRE``        RO     0        [19:0] R
0x0024    ``DRAIN``         RO     0        [19:0] D
0x0040    ``ACCEPTED``      RO     0        events added to the images
0x0044    ``DROP_FLAG``     RO     0        events dropped for the pileup flag
0x0048    ``DROP_RESOLVE``  RO     0        events dropped for resolving time
0x004C    ``DROP_PAD``      RO     0        events dropped for pad range
0x0050    ``DROP_CHANNEL``  RO     0        events dropped for channel range
0x0054    ``DROP_PIXEL``    RO     0        events dropped for pixel range
0x0058    ``DRAINED``       RO     0        pixels whose last beat was accepted
0x005C    ``MAX_LATENCY``   RO     0        [7:0] longest link register to image write, core cycles
========= ================= ====== ======== =========================================================

Counters are 32 bits and wrap. They are cleared by a core reset and by ``CLEAR_COUNTERS``, which also clears ``MAX_LATENCY``. An event counted in the cycle of a clear may or may not be kept; the order is free. A read returns every field of its register, ``STATUS`` and the counters alike, as it stood at one core clock edge.

``CONTROL`` bits are commands, taken only when ``axil_wstrb[0]`` is set. Bits 31 to 5 are ignored. A write whose commands are not all allowed at that moment has no effect and returns SLVERR. A command has taken effect in the core when its write response is given.

===== =================== ==================================================================
Bit   Command             Allowed
===== =================== ==================================================================
0     ``START``           stopped (``RUNNING`` = 0) and no clear in progress, alone
1     ``FLUSH``           running with no jump or flush in progress, alone or with bit 4
2     ``CLEAR_IMAGE``     stopped with no clear in progress, with or without bit 3 and bit 4
3     ``CLEAR_LAST``      stopped with no clear in progress, with or without bit 2 and bit 4
4     ``CLEAR_COUNTERS``  always
===== =================== ==================================================================

``CLEAR_IMAGE`` writes zero to every row of every image macro, and ``CLEAR_LAST`` to every row of the last-time table. Each takes 512 merge slots. A write with no command bit set is accepted and does nothing.

``STATUS`` has these bits.

===== ============= ========================================================================
Bit   Name          Meaning
===== ============= ========================================================================
0     ``RUNNING``   a scan runs, including its flush
1     ``BUSY``      a jump, flush or clear is in progress
2     ``EMPTY``     link registers, FIFOs and the pipeline hold no event
3     ``JUMP``      a jump is in progress
4     ``FLUSHING``  a flush is in progress
5     ``CLEARING``  an image or last-time clear is in progress
===== ============= ========================================================================

Tables
------

The host reads and writes the tables through the address ranges below, only while ``RUNNING`` is 0. An access while the scan runs returns SLVERR, reads give zero and writes have no effect. Each access takes one merge slot. A 64-bit row is seen as two 32-bit words, word 0 being bits [31:0]. A write changes only the strobed bytes of the addressed word, and leaves the rest of the row as it was.

=============== ================ ======================================================
Addresses       Table            Decoding
=============== ================ ======================================================
0x1000-0x1FFF   ``u_cal``        row = addr[11:3], word = addr[2]
0x2000-0x27FF   ``u_last``       row = addr[10:2]
0x4000-0x7FFF   ``u_matrix[m]``  m = addr[13:12], row = addr[11:3], word = addr[2]
0x8000-0xFFFF   ``u_image[k]``   k = addr[14:12], row = addr[11:3], word = addr[2]
=============== ================ ======================================================

Matrix row c of ``u_matrix[m]`` holds the signed 16-bit weights of elements 4m to 4m+3 for channel c, element 4m in bits [15:0]. Image row r of ``u_image[k]`` holds the sums of elements 2k (bits [31:0]) and 2k+1 (bits [63:32]) for the pixel in the window whose index is r modulo 512. When N is odd, the upper word of the last image macro belongs to no element. Events, drains and clears write zero to it, and so does a host write to it, so it reads as zero once the images have been cleared. A macro number at or above the count that N gives, and every address outside these ranges and the registers, returns SLVERR. Reads then give zero.

AXI4-Lite slave
---------------

The slave serves one access at a time and takes no address until the response of the previous access has been accepted. A write is accepted when ``axil_awvalid`` and ``axil_wvalid`` are both high, with ``axil_awready`` and ``axil_wready`` high together for one cycle. The next access is chosen at the bus edge at which the slave raises its ready outputs, one edge before the transfer, and a read whose ``axil_arvalid`` is high at that edge is served before a write whose ``axil_awvalid`` and ``axil_wvalid`` are both high. Responses are OKAY (0) or SLVERR (2). Addresses are word aligned, and ``axil_awaddr[1:0]`` and ``axil_araddr[1:0]`` are ignored. ``axil_rdata``, ``axil_rresp`` and ``axil_bresp`` carry no meaning while their valid is low.

Requests that meet
------------------

=================================================== ======================================================================
Case                                                Outcome
=================================================== ======================================================================
Two events on one image row in consecutive slots    both are added; the second takes the first's new sum
Events on pixels p and p+512                        only one can be in the window; the other is dropped for pixel range
An event and the drain of its pixel                 an event issued before the drain slot is in the drained sum; one
                                                    issued after is dropped for pixel range
An event for p+512 after the drain of p             starts from zero
Two events on one pad in consecutive slots          the second is checked against the first's time
A dropped event                                     writes no image row and forwards nothing
An event entering after the position passed its     added or dropped for pixel range; the order is free
pixel, before the drain of that pixel
Host access and a clear                             each takes its own slot; on one row the order is free
AXI4-Lite read and write waiting together           the read is served first
Write then read of one address                      the read returns the written value
Counter clear and an increment in one cycle         the increment may be kept or lost
``RESOLVE_TIME`` written during a scan              events already past the merge use either value
Position update during a jump                       P changes; the jump ends at the P that started it
Core reset during an accepted AXI4-Lite access      SLVERR at the next bus edge; a core write may or may not have landed
Bus reset during an access                          the response is lost; a started core write may or may not land; no
                                                    command starts and no table request is raised from the first core
                                                    edge after the internal bus reset asserts
=================================================== ======================================================================

Test mode
---------

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both are 1 and both clock ports carry the 25 MHz tester clock. ``test_mode`` takes the reset ports straight to the registers' reset pins, and ``scan_en`` opens every clock gate. The eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``. In functional mode ``scan_out`` follows the last register of its chain and carries no meaning, so it is timed only in shift mode. Before the chains are stitched in the layout, ``scan_out`` is driven low. SRAM contents are unknown after scan shift, as after power-up.
