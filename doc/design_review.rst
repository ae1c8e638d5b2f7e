Design review
=============

Each row below is a fault of the plan, shown by a concrete case that fails, with its fix in the specification and the bench test or layout run that covers it. Rows R1 to R12 concern the plan as first written. Rows S1 to S6 concern the corrected plan, and all six are fixed in the specification. Row P1 concerns a later change to the image SRAM access scheme, and rows P2 and P3 the reset gating of release 1.2, reviewed the same way. The clock gates added to the pipeline registers in release 1.1 were also worked through by cases (host writes to the tables, scrub write-backs, ``IDLE_LIMIT`` written at any cycle, a core reset at any cycle, the wrap of the cycle count that times the image stages, and revision ``quad``'s extra stage), and no case was found in which a register or port differs from release 1.0's. No target was relaxed by a fix. Test names are those of the testbench (``test=NAME``), and layout runs are named by what they report.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All four links deliver in one cycle. The fourth event is issued last and written 18 cycles after its link register (20 in ``quad``), and events queued behind full FIFOs when the position leaves their pixel are issued after its drain and lost.
     - high
     - The 16-cycle limit applies to an event that waits for no other (12 cycles base, 13 ``quad``, with the energy squared while the event waits). A pixel is drained only once every FIFO has issued each event that entered its link register before the position passed the pixel.
     - test=burst (lone events, four links at once, full FIFOs at a pixel change, latency 12 in base and 13 in ``quad``), test=position
   * - R2
     - The position steps from p to p+1. The merge issues a drain for R = p, and two cycles later R still equals p, so p is drained twice, R advances twice and row p+1 is never cleared.
     - high
     - A drain pointer D advances when the drain is issued. R follows it at the range check.
     - test=position
   * - R3
     - The position moves two pixels, or ``drain_tready`` is low when a second drain arrives. The second pixel overwrites the single drain register before its eight beats have gone out.
     - high
     - A drain is issued only when a drain place will be free for it (three places since S1).
     - test=position (drain_tready held low and toggling)
   * - R4
     - Scan 1 ends at pixel 999,999 and scan 2 starts at 0, so 48,576 stale pixels are drained. After a core reset alone R returns to 0 while the rows keep their sums, which stream out under the wrong pixel indices.
     - high
     - ``START`` loads D and R. ``FLUSH`` drains up to a given last pixel. "Beyond" is taken modulo 2^20 over half the range. A jump of more than 512 pixels drains the window and reloads D and R. No drain follows a core reset until a new scan starts.
     - test=scans, test=reset_core
   * - R5
     - The slave accepts a counter read, and a core reset alone then clears the request. The slave waits forever, or answers OKAY to a write that was lost.
     - high
     - A core reset completes an accepted access with SLVERR at the next bus edge. The ready outputs are low while either reset is asserted.
     - test=reset_core, test=reset_both (each swept across every cycle of table and register accesses)
   * - R6
     - Four rows of image macros leave 175 um for both south-arm channels. About 77,000 um2 of lane cells then fill 56% of an 87 um channel before the clock tree and repair, and 73% of what the keep-outs leave of it.
     - high
     - The south arm is raised so that each channel is about 130 um. The drain buffers move to the east strip.
     - placement density and congestion map of the first placed run
   * - R7
     - The west arm's 784 um macro column leaves 185 um for the link strip and the roughly 350 wires that cross between the arms on Metal2 and Metal4. Widening both arms puts the base near 37% utilization against 50%.
     - high
     - The weights cross as two 128-bit halves. Utilization is taken over the placeable area (the core less each macro and a 10 um keep-out). The notch edge is aligned with the column gap, so the buses between arms pass straight down it. The arms' proportions follow from placement, and if the outline cannot hold them the arrangement changes, not the target.
     - placement density and congestion map of the first placed run, utilization of the placed base
   * - R8
     - When the scan stops, events still in the FIFOs and pipeline use every image and last-time port cycle, so a clear or host table access collides with an event.
     - medium
     - Clears and host table accesses take merge slots, as drains do. The links are held not ready while stopped, and a status bit reports an empty pipeline.
     - test=tables
   * - R9
     - With the bit mask tied to ones, a 32-bit host write to a 64-bit calibration or matrix row replaces the other half, so a gain write changes the quadratic coefficient.
     - medium
     - Host writes set the bit mask from the word select and ``axil_wstrb``.
     - test=tables
   * - R10
     - The last-time table has no empty value. After a clear to zero, a pad's first event at time 40 with a resolving time of 120 is dropped as pileup, and a pad idle for one timestamp wrap loses its next event.
     - medium
     - Bit 20 of a row is a valid flag, cleared by the clear, and the bits above it count wraps. An invalid row, or one more than one wrap old, causes no pileup drop.
     - test=drops
   * - R11
     - The sum register drives ``A_DIN`` directly. With a slow clock-to-Q of about 0.4 ns, an SRAM clock 0.5 ns early and an ``A_DIN`` hold of 1.05 ns at the slow corner, every image data pin misses hold by about 0.2 ns.
     - medium
     - The SRAM clock pins run about 1.1 ns ahead of the lane and table registers, set from the first tree against both corners.
     - first placement record (memory clock pins 1.14 ns ahead at the slow corner, 0.49 ns at the fast), sign-off hold at both corners
   * - R12
     - The ``clk_core`` tree is about 3 ns deep and the small ``clk_bus`` tree about 1.3 ns. Bits from the bus domain to the core then miss hold by about 1.2 ns at the slow corner and 0.5 ns at the fast.
     - medium
     - A delay at the root of ``clk_bus`` matches its insertion delay to that of the ``clk_core`` registers, checked at both corners.
     - first placement record (``clk_bus`` within 0.03 ns of the core registers at both corners), sign-off setup and hold at both corners
   * - S1
     - With two drain buffers, a pixel holds a buffer for at least 17 cycles from issue to its last beat, so one pixel every 8 cycles needs three. A drain issued on schedule finds both buffers full and, when ``drain_tready`` falls, a pixel is lost.
     - high
     - Three drain places: the two buffers and the lanes' drain registers. A place is reserved when the drain is issued and released after the pixel's last beat is accepted.
     - test=position (three places with drain_tready held low)
   * - S2
     - A core reset asserted between clock edges changes SRAM enables and addresses in mid-cycle and corrupts rows, and can change the AXI4-Lite ready outputs or the SLVERR answer out of step with ``clk_bus``, so that the host hangs.
     - high
     - Assertion is synchronized as well as release, in both domains, through two flops. SRAM controls and the AXI4-Lite ready and SLVERR logic see only synchronized resets. ``test_mode`` bypasses the synchronizers in shift.
     - test=reset_core, test=reset_bus, test=reset_both, sign-off crossings
   * - S3
     - A new scan starts while the held position is still the previous scan's last one, so the first pixels of the new scan look passed and are retired against it.
     - high
     - ``START`` also loads the held position and restarts the retirement wait. Only a ``pos_valid`` after the start moves the position.
     - test=scans
   * - S4
     - During a long jump the links stay open while the window drains, so events at the new position are out of range against the old R and dropped.
     - high
     - At a jump the links close, the accepted events are issued and the window is drained. D and R are then loaded, the links reopen, and the events held at the links go into the new window.
     - test=scans, test=position (events held during a jump and added afterwards)
   * - S5
     - A flush drains up to the last pixel while events are still queued, so the last pixel's events are lost, and rows beyond the last pixel keep counts that the next scan adds to.
     - high
     - A flush closes the links, issues the accepted events and drains up to the last pixel. It then clears all image rows before the scan stops.
     - test=scans
   * - S6
     - The wrap count in the last-time rows has no defined source, so an event after a quiet period is compared against the wrong wrap and can be dropped as pileup, or a pileup missed.
     - medium
     - Fixed in part. Timestamps are extended to the nearest wrap of a reference time. ``IDLE_LIMIT`` advances the reference by two wraps after a quiet period. Each slot that does not use the last-time table scrubs one of its rows. Still open: a row can alias if the scrub does not reach it within 2^31 ticks of its last write, which takes events in nearly every slot with no drain for that long. This is listed as a known limit.
     - test=drops (first event after a clear, event after a long idle, scrub of old rows). The open case has no test.
   * - P1
     - An image read is dropped for a slot that the lane will forward to. An image clear of a row followed two cycles later by a host read of that row would match the same comparison, and a dropped host read would return the macro output of an older read, since the host read path takes the output register and not the forward select.
     - high
     - The comparison drops only the read of an event or drain slot (``s7_read_all``). Host reads always read, and writes are never dropped. The comparison uses the same registers as ``lane_forward`` two stages earlier, so a read is dropped exactly when its slot forwards, in both revisions and after a core reset.
     - every bench run, both revisions (test=burst drops 134 of 427 reads per macro, test=position 98 of 3,330)
   * - P2
     - A core reset asserts just after a core edge and reaches the registers through a reset tree several ns long and their clear pins. Timing checks no path from a clear pin through its register, so an SRAM enable, ``linkN_ready`` or ``drain_tvalid`` driven by a cleared register can change late in the cycle and reach the next edge unsettled. A macro can then take a spurious write and lose a row, against the rule that SRAM contents survive a reset.
     - high
     - The synchronized core reset gates each macro's enable in its wrapper, and ``linkN_ready`` and ``drain_tvalid`` at the ports, as a data signal on timed paths, so each is low at the first edge after the reset asserts whatever the cleared registers do. The AND gates hold their outputs while the reset is low, so the late paths through the clear pins cannot move them.
     - test=reset_core, test=reset_both (ports low during reset, tables read back after it), sign-off timing of the gating paths at both grades. With the clear arcs timed on the release 1.3 layouts (``make reset-paths``, setup at the slow corner, 118 and 130 MHz), the cleared registers behind the gates miss by up to 1.72 and 2.50 ns at an SRAM enable and 1.04 and 1.82 ns at ``link3_ready`` in the base, and by 0.90 and 1.68 ns and 2.30 and 3.08 ns in ``quad``; ``drain_tvalid`` meets (+0.45 ns or more). Every hold path through a clear pin meets (+0.40 ns or more). The gates hold their outputs, so these misses cannot reach the pins (run records 013 and 018).
   * - P3
     - The AXI4-Lite ready gate, a core register in release 1.1, left the ready outputs one core period less the 6.8 ns output budget, 0.64 ns at 130 MHz. Moved to a bus register that the core reset clears, the outputs are timed in the bus clock, but a core reset that asserts at a core edge between bus edges still drops them within that bus cycle through the clear pin, untimed. A bus register that samples the internal reset closes them one bus edge later than the testbench allows, and sampling the synchronizer's first stage breaks the two-flop synchronizer rule.
     - medium
     - Not fixed in the block. The ready outputs close through the clear pin as described, and the integration notes require the host not to start an access while it asserts the core reset. Listed as open.
     - test=reset_core, test=reset_both (ready outputs low during reset, zero delay). The case has no test. With the clear arcs timed on the release 1.3 layouts, the path from the core reset through ``u_axil.ready_enable`` to ``axil_wready`` misses setup by 0.95 and 1.74 ns in the base and by 2.13 and 2.91 ns in ``quad`` (118 and 130 MHz), and meets hold (run records 013 and 018).
   * - P4
     - A bus reset that asserts while a write is in flight clears the AXI4-Lite slave's access registers (``access_req``, ``access_addr``, ``access_wdata``) through their clear pins at times that differ by register and fall anywhere in the core cycle. The command registers of ``ctrl_regs`` (``cmd_flush``, ``cmd_clear_image``, ``cmd_clear_last``, ``counters_clear``) decode those registers on the core clock, and with the clear arcs timed their setup misses at 130 MHz (run record 013). A decode that sees ``access_req`` still high with a half-cleared address can start a command that the host never wrote.
     - medium
     - Not fixed in the block. Every command needs ``access_req``, which is low unless a write is in flight, so the case needs a bus reset during an access. The integration notes require the host not to assert either reset while an access is in flight. Listed as open.
     - The case has no test. With the clear arcs timed on the release 1.3 layouts, the bus reset reaches the command registers within setup at 118 MHz in the base (+0.74 ns), and misses at ``cmd_flush`` by 0.04 ns at 130 MHz; in ``quad`` it misses at ``cmd_clear_last`` by 0.31 and 1.09 ns and at ``access_error`` by 0.29 and 1.07 ns (118 and 130 MHz). Hold meets (run records 013 and 018).
