Design review
=============

Each row below is a fault of the plan, shown by a concrete case that fails, with its fix in the specification and the bench test or layout run that covers it. Rows R1 to R12 concern the plan as first written. Rows S1 to S6 concern the corrected plan, and all six are fixed in the specification. Row P1 concerns a later change to the image SRAM access scheme, and rows P2 and P3 the reset gating of release 1.2, reviewed the same way. Row P4 comes from the reset-path record of release 1.3. Rows P5 to P8 were found by a review by cases of the metal-only change of release 1.4, worked from the requirements, the specification and the change alone: each reset asserted in each core cycle of a read and of a write, both resets together, the first access after each reset, test mode, both speed grades and revision ``quad``. Row P5 is a fault of the change as first written. Rows P6 to P8 are faults of release 1.3 that the same cases reached. Row P9 was found by a review by cases of the port reset of release 1.5, which closes row P3, worked from the requirements, the specification and the change alone: each reset asserted in each core cycle of a read and of a write, at and between bus edges, both resets together, the first access after each reset, scan shift with ``test_mode``, both speed grades and revision ``quad``. Rows P10 to P14 were found by a review by cases of the memory clock plan and the port register window of release 1.6, worked from the requirements, the plan and the kit's Liberty views alone, and all five are fixed in the plan. Rows P15 to P19 are faults of release 1.8's scan control, shown by running it from its ports against the interface specification, and all five are fixed in the source. The clock gates added to the pipeline registers in release 1.1 were also worked through by cases (host writes to the tables, scrub write-backs, ``IDLE_LIMIT`` written at any cycle, a core reset at any cycle, the wrap of the cycle count that times the image stages, and revision ``quad``'s extra stage), and no case was found in which a register or port differs from release 1.0's. No target was relaxed by a fix. Test names are those of the testbench (``test=NAME``), and layout runs are named by what they report.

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
     - An event that waits for no other is written in 12 cycles in the base and 13 in ``quad``, with the energy squared while the event waits. An event that waits behind others takes longer, and the requirement of 16 cycles for every event is not met (up to 107 cycles with four links valid in every cycle, listed as open). A pixel is drained only once every FIFO has issued each event that entered its link register before the position passed the pixel, so no event misses its pixel.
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
     - test=reset_core, test=reset_both (ports low during reset, tables read back after it), sign-off timing of the gating paths at both grades. With the clear arcs timed on the release 1.3 layouts (``make reset-paths``, setup at the slow corner, 118 and 130 MHz), the cleared registers behind the gates miss by up to 1.72 and 2.50 ns at an SRAM enable and 1.04 and 1.82 ns at ``link3_ready`` in the base, and by 0.90 and 1.68 ns and 2.30 and 3.08 ns in ``quad``; ``drain_tvalid`` meets (+0.45 ns or more). Every hold path through a clear pin meets (+0.40 ns or more). The gates hold their outputs, so these misses cannot reach the pins (run records 013 and 018). On the changed layouts of release 1.4 the same paths read -1.82 and -2.60 ns at an SRAM enable and -1.04 and -1.82 ns at ``link3_ready`` in the base, and -0.91 and -1.69 ns and -2.26 and -3.04 ns in ``quad``, with ``drain_tvalid`` at +0.51 ns or more, and the unknown-value reset test finds no SRAM enable, ``linkN_ready`` or ``drain_tvalid`` unknown or high during a reset in either revision (run record 019). The address, data and mask pins of a macro are not gated, and they can also change late. The kit's SRAM Liberty, at every corner of both macro sizes, applies the setup and hold checks of ``A_ADDR`` only when ``(A_WEN | A_REN) & A_MEN``, those of ``A_DIN`` and ``A_BM`` only when ``A_WEN & A_MEN``, and those of ``A_WEN`` and ``A_REN`` only when ``A_MEN``. Only ``A_MEN`` is checked in every cycle, and the gate holds it low at that edge, so a late address, data or mask pin breaks no check of the macro. On the release 1.5 layouts the same paths read -0.53 and -1.31 ns at an SRAM enable and -1.57 and -2.35 ns at ``link3_ready`` in the base, and +1.02 and +0.24 ns and -1.56 and -2.34 ns in ``quad`` (118 and 130 MHz), with ``drain_tvalid`` at +0.17 and -0.61 ns in the base and +1.00 and +0.22 ns in ``quad``. The gates hold their outputs through all of them, and the ports that the core reset reaches ungated are ``drain_tdata`` bits alone, which ``drain_tvalid`` qualifies (run record 021). On the release 1.6 layouts the same paths read +0.20 and -0.58 ns at an SRAM enable and -1.19 and -1.98 ns at ``link3_ready`` in the base, and +0.51 and -0.27 ns and -1.32 and -2.10 ns in ``quad``, with ``drain_tvalid`` at +0.77 and -0.01 ns in the base and +0.60 and -0.19 ns in ``quad``, and the gates hold their outputs through all of them (run record 024).
   * - P3
     - The AXI4-Lite ready gate, a core register in release 1.1, left the ready outputs one core period less the 6.8 ns output budget, 0.64 ns at 130 MHz. Moved to a bus register that the core reset clears, the outputs are timed in the bus clock, but a core reset that asserts at a core edge between bus edges still drops them within that bus cycle through the clear pin, untimed. A bus register that samples the internal reset closes them one bus edge later than the testbench allows, and sampling the synchronizer's first stage breaks the two-flop synchronizer rule.
     - medium
     - Fixed in release 1.5 in the base layers (run record 021). The AXI4-Lite port and ``ctrl_regs`` take the core reset through a latch on ``clk_bus``, ``u_port_reset`` (the kit's ``sg13g2_dlhq_1``, instantiated in the RTL), which is open while ``clk_bus`` is high. A reset that asserts at a bus edge passes at once and borrows time from the latch, and one that asserts between bus edges waits in the closed latch for the next bus edge. The port reset clears every register of ``ctrl_regs`` and the slave's ready register and gates the three ready outputs as data, so they close on a path of a whole bus period that timing checks, and ``ctrl_regs`` enters reset no earlier. A transfer that completes at the bus edge at which the reset reaches the port is answered with SLVERR at once and never reaches the core, which keeps the testbench's bound of four core cycles from the reset to SLVERR. ``test_mode`` bypasses the latch. The attempt on spare cells (``eco/metal/ready_gate``, not delivered) stays as run record 019 gives it. The integration notes no longer bar host accesses during a core reset.
     - test=reset_core, test=reset_both, test=reset_access, and ``make bench-random-start`` (row P9). Before the fix, with the clear arcs timed, the path from the core reset through ``u_axil.ready_enable`` to ``axil_wready`` missed setup by 0.97 and 1.76 ns in the base and by 2.20 and 2.98 ns in ``quad`` on release 1.4's changed layouts (118 and 130 MHz, run record 019). ``make port-reset`` on the release 1.5 layouts, at both grades: the latch borrows 1.39 ns in the base and 1.28 ns in ``quad`` of the 7.7 ns that it allows at 130 MHz, and meets hold at its closing edge by 0.15 and 0.11 ns; the ready outputs meet setup through the latch by 5.85 and 7.42 ns in the base (130 and 118 MHz) and hold by 0.42 ns; the recovery and removal checks of the 410 clear pins behind the latch meet by 1.46 ns and 0.31 ns in the base and by 1.79 and 0.36 ns in ``quad`` at 130 MHz. With the clear arcs timed (``make reset-paths``), the ready outputs are reached only from the latch, through its gate, at +5.11 and +6.67 ns in the base and +4.45 and +6.01 ns in ``quad`` (130 and 118 MHz), and no core-reset path through a clear pin reaches them. The unknown-value reset test's ready_p3 check passes on the source and final netlists of both revisions in four reset runs, and release 1.4's source fails it alone in both revisions (run record 021). On the release 1.6 layouts the latch borrows 1.75 ns in the base and 1.10 ns in ``quad``, meets hold at its closing edge by 0.23 and 0.06 ns, and the recovery and removal of the 410 clear pins behind it meet by 0.50 and 0.42 ns in the base and 1.11 and 0.28 ns in ``quad`` at 130 MHz; the ready outputs are reached only from the latch, at +4.82 and +6.39 ns in the base and +5.35 and +6.91 ns in ``quad`` (130 and 118 MHz), and no core-reset path through a clear pin reaches them (run record 024).
   * - P4
     - A bus reset that asserts while a write is in flight clears the AXI4-Lite slave's access registers (``access_req``, ``access_addr``, ``access_wdata``) through their clear pins at times that differ by register and fall anywhere in the core cycle. The command registers of ``ctrl_regs`` (``cmd_flush``, ``cmd_clear_image``, ``cmd_clear_last``, ``counters_clear``) decode those registers on the core clock, and with the clear arcs timed their setup misses at 130 MHz (run record 013). A decode that sees ``access_req`` still high with a half-cleared address can start a command that the host never wrote.
     - medium
     - Fixed in release 1.4 by a change in the metal layers of both revisions (``eco/metal/reset_gates``, run record 019). The synchronized bus reset is carried from a leaf of its tree beside the slave to ``u_regs`` over spare buffers, and reaches each register that a request can start at the register's own input. Each command register takes D AND the bus reset, ``host_req`` takes D AND (the bus reset OR ``host_req``), so that a request already raised completes, and the access state goes from IDLE or DONE to IDLE. The clock gate of the access fields (``access_error``, the settings, the table request fields and ``access_rdata``) stays closed unless the core reset is asserted, so ``access_error`` is held by its clock and not by a gate at its data pin. From the first core edge after the bus reset asserts none of them can change but as the gate allows, on bus-to-core paths of one core period that sign-off times. The change takes 23 spares in the base and 21 in ``quad``.
     - test=reset_access under the unknown-value reset test: release 1.3's source fails its command check in both revisions (42 failures in the base and 168 in ``quad``, with ``cmd_flush`` and, in ``quad``, the other command registers unknown after a bus reset), and the changed source and final netlists of both revisions pass it. On the changed layouts ``make metal-eco-reset-paths`` finds the command registers, the state bits, ``host_req`` and the access clock gate gated, and the bus reset's own paths to the gates meet by 2.0 ns or more at 130 MHz (run record 019). Sign-off times those paths and passes the changed layouts of both revisions at both grades (run record 020). The late paths through the clear pins still reach the gates' other inputs, at -0.60 ns in the base and -1.87 ns in ``quad`` at 130 MHz, and the gates hold them off. Release 1.5 holds the change in the source, where synthesis builds it from the kit's cells. On its layouts the bus reset's late paths through the clear pins reach the gated registers' other inputs at -1.16 and -1.95 ns in the base and -1.64 and -2.42 ns in ``quad`` (118 and 130 MHz), and the gates hold them off. The bus reset's path to the access clock gate meets by 1.75 and 0.96 ns in the base and 1.41 and 0.63 ns in ``quad`` (run record 021). On the release 1.6 layouts the late paths reach the gated registers' other inputs at -0.42 and -1.20 ns in the base and -1.38 and -2.16 ns in ``quad``, the gates hold them off, and the path to the access clock gate meets by 1.99 and 1.20 ns in the base and 1.26 and 0.48 ns in ``quad`` (run record 024).
   * - P5
     - A table write or read whose ``access_req`` rises at the bus edge at which the bus reset asserts, with the first form of the P4 change, which gated only the command registers, ``access_error`` and the raising of ``host_req``. The core can still see the request at the next core edge and moves to ACCESS_TABLE, while ``host_req`` is held at 0. ACCESS_TABLE is left only on an acknowledge, which needs the request, so ``access_busy`` stays high and the slave never raises a ready again until a core reset. Without the change the row's table write lands.
     - high
     - Fixed before release. The access state takes the bus reset at its own input and goes from IDLE or DONE to IDLE, and the clock gate of the access fields is closed, as row P4 describes.
     - The review's case in a scratch simulation with the slave's clear pins 9 ns late: stuck in ACCESS_TABLE with the first form, completes with the delivered form. Sweeps of the bus reset over bus edges 0 to 14 of five kinds of access (a START write, a table write, a table read, an ``IDLE_LIMIT`` write, a STATUS read) at 7.692 and 8.474 ns, on both revisions' patched source, end with no fault (run record 019). That harness is not part of the repository.
   * - P6
     - A settings write whose ``access_req`` rises at the bus edge at which the bus reset asserts. The core decodes it at the next core edge while the slave's address and data registers clear, so the write takes effect after all, or in part: with the data register's bits 23 to 16 clear first, ``IDLE_LIMIT`` holds 0x0000CDEF for a write of 0x00ABCDEF, and with address bit 1 clear first, ``FLUSH_PIXEL`` takes the value instead. The specification lets a write that meets a bus reset take effect or not, but not in part or at another address. The fault is in release 1.3 too.
     - medium
     - Fixed in release 1.4. The clock gate of the access fields, which loads the settings, stays closed from the first core edge after the bus reset asserts, as row P4 describes.
     - The review's three cases in the same scratch simulation: the write takes effect, in part or at ``FLUSH_PIXEL`` before the change, and none of them after it, at 8.474 ns in the base (run record 019).
   * - P7
     - The access state's two bits both take ``access_req`` into their next value. A bus reset that clears ``access_req`` late in the first core cycle can let the two flops sample it differently, so that the state becomes ACCESS_TABLE with no request raised, or ACCESS_READ with no read data to come, and the core hangs as in row P5. Found by reading, not simulated. The fault is in release 1.3 too.
     - medium
     - Fixed in release 1.4. From the first core edge after the bus reset asserts, both bits take the bus reset at their own inputs, and a state of IDLE or DONE goes to IDLE whatever ``access_req`` does.
     - Found by reading, and not simulated. With the clear arcs timed on release 1.3's layouts the paths through the clear pins to the two state bits meet by 0.37 ns or more (``quad`` at 130 MHz), so the case needs clears later than the slow corner gives. On the changed layouts both bits are gated (run record 019).
   * - P8
     - A core reset that asserts at a core edge between two bus edges while the slave waits for the core (``BUS_WAIT``). The slave reads ``core_active``, ``access_done``, ``access_error`` and ``access_rdata``, which the core reset clears through their clear pins, one core period later at the bus edge, on paths that timing does not check. The access can then be answered OKAY, or with SLVERR one bus edge late, against the specification's SLVERR at the next bus edge. The fault is in release 1.3 too.
     - medium
     - Fixed in release 1.4. The slave reads ``core_active`` through a gate that the synchronized core reset closes, taken from a leaf of the reset tree beside the slave on a timed path, so ``BUS_WAIT`` ends with SLVERR at the next bus edge whatever the cleared core registers do.
     - The review's sweep of the core reset over core edges 0 to 14 of the five kinds of access, with ``u_regs``' clear pins 9 ns late, at 8.474 ns: 9 of the 18 accesses that the reset met in ``BUS_WAIT`` were answered OKAY or late before the change, and none of 18 after it in either revision (run record 019). That harness is not part of the repository.
   * - P9
     - A core reset whose internal release or assertion falls at a core edge between bus edges, with the bench built on the kit's simulation model of ``u_port_reset`` and started from random register values in two states. The kit's model changes the latch output in the same simulation step as the ``clk_bus`` edge that opens it, so the registers that this edge and the coincident ``clk_core`` edge clock or clear may see the new value. At a release, ``ctrl_regs`` leaves reset at the edge at which the latch opens while each counter's clock gate is still open from its reset term, so every counter reads 1 after the reset (``test=reset_access`` fails in both revisions at both periods). At an assertion, the slave sees its ready already closed at the edge at which the host completes a transfer, returns to idle and never answers. In silicon the removal check of the clear pins and the hold check of the ready path at that edge, both timed and met, keep the old value.
     - medium
     - Fixed before release, in the simulation set-up alone. The project's simulator runs of the source take its own model of the latch, whose output changes after the edge, ahead of the kit's, as the four-state check and the unknown-value reset test already did. The design is unchanged. Counting only on a counter's own event would also hide the first case in simulation, but it adds logic for a case that timing already excludes, so it was not taken.
     - ``make bench-random-start``: ``test=reset_access`` and ``test=reset_core`` from two random starts in two states pass with the own model, and ``test=reset_access`` fails from both with the kit's. Sign-off's gate-level simulation, which gives a register a latch's old value at its opening edge, passes on the synthesized and final netlists from three random starts and from all ones. The review's sweeps found no other fault (run record 021).
   * - P10
     - The image macros' lead bound took the hold of ``A_DIN`` as 0.36 ns, the fall constraint or the rise at a loaded edge. A sum register's sharp rising edge meets 0.411 ns, and the least clock-to-output with its derate is 0.112 ns. With the sum registers 0.15 ns early the worst pin then holds +0.082 ns at a lead of 0.70 ns, and +0.051 ns after a shift of 30 ps.
     - medium
     - The bound takes the Liberty's sharp-edge worst case with no wire and the lanes' measured offset of 0.09 ns (run record 014): the window starts at 0.64 ns, and the target of 0.70 ns leaves +0.17 ns in that worst case. ``u_last``'s bound is derived the same way (0.55 ns).
     - ``make clock-plan`` on both revisions, which fails below +0.10 ns of ``A_DIN`` hold before repair; ``make lead-trial`` (run record 024).
   * - P11
     - The table macros were padded at the fast corner only, to 0.45 ns. Their slow lead then follows from the tree's ratio between the corners, 0.95 ns or less where the cells take 0.42 of their slow delay at the fast corner, and ``quad``'s matrix read at 130 MHz, +0.16 ns at a slow lead of 1.13 ns, falls to about -0.03 ns.
     - medium
     - The table tree is padded at the slow corner to 1.15 ns, with the window from 1.10 ns; its fast lead follows, about 0.5 ns.
     - ``make clock-plan``; sign-off setup at 130 MHz.
   * - P12
     - The plan's sections "SRAM read at the slow corner" and "SRAM input hold" still took one lead of 1.1 ns and a fast lead scaled like the clock-to-output, left out the clock derates, and claimed that the read closes without the lead at 118 MHz.
     - medium
     - Both sections follow the memory clock plan. The read is given for the table macros' slow lead at both periods, and the claim about 118 MHz is gone.
     - The plan.
   * - P13
     - A group of port registers that routing leaves early by the same time at both corners, as a routed wire does, cannot be padded into the window at both: delay cells move the fast corner less than half as far as the slow one, so a group 0.25 ns early needs at least 0.36 ns of padding for the fast side and at most 0.35 ns for the slow side.
     - medium
     - The padding takes the least of the larger miss, and the check fails a layout that still lies outside. The register trees take wide wires on their upper half, which kept the routed branches of both revisions within 0.09 ns of each other, so no group comes that far off.
     - ``make clock-plan`` on both revisions.
   * - P14
     - Smaller points: the typical hold of ``A_DIN`` in the Memories table was the slowest-clock entry (0.75 ns for 0.64 ns); the image slow window's lower end of 1.30 ns leaves -0.05 ns of slow hold with sum registers 0.30 ns early; the window for the port registers left out the reset synchronizers' first stages, which sign-off's port rule might count.
     - low
     - The table reads 0.64 ns, and the image slow window starts at 1.40 ns. The reset ports are bounded by delays that ignore the clock latency, and sign-off allows a port register 0.50 ns in this block (release 1.5's base passed at 0.36 ns).
     - The plan; sign-off's clocks check.
   * - P15
     - A jump or a flush beyond the window is taken one or two cycles after a normal drain of D was issued, with an event for D+512 accepted before it. R still lags D, the end is set to R+512, and pixel D+512 is never drained: the event's weights appear in pixel D+1024 of the next window, or the flush's clear wipes them.
     - high
     - The jump and the flush take their window from D after the cycle's issue, and a normal drain request registered in that cycle is dropped. The jump is judged against the same D.
     - test=drain_in_flight
   * - P16
     - A position update that starts a jump comes in the cycle in which ``ctrl_regs`` checks a ``FLUSH``, or in the next. The write is answered OKAY and the flush is lost, or both are taken and the scan stays in JUMP until a core reset.
     - high
     - ``FLUSH`` is answered one cycle later with the scan state of the cycle in which it is taken, and an update in that cycle is ignored.
     - test=flush_meets_jump
   * - P17
     - Four links valid in every cycle and the position 300 pixels ahead, one step every 8 cycles. The retirement wait's second record is replaced by every move, so each time D reaches the first the drains wait about 72 cycles, and the lead grows until updates become jumps.
     - medium
     - Three records, of which a record whose wait is over replaces the one before it.
     - test=full_load
   * - P18
     - The position steps +2 and -1 in turn. A backward move restarts every wait, so the drains stop although the position stays far beyond D.
     - medium
     - A backward move pulls every record back to the position, so only the pixels the position left wait again.
     - test=position_dither
   * - P19
     - A position update during a jump leaves P far beyond the window that the jump opens, and every event at P is dropped for pixel range until the drains at the normal pace reach it.
     - medium
     - Where the position held when the window is loaded is a jump away from it, another jump starts at once with the links closed.
     - test=update_in_jump

