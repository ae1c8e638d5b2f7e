Reset paths through clear pins
==============================

Each synchronized reset reaches most registers at their clear pins. By default the timer does not continue a path from a clear pin through its register's output, so whatever a cleared register drives in the cycle in which the reset asserts is untimed. Rows P2 and P3 of the design review rest on that. ``make reset-paths`` (``flow/reset_paths.tcl``) times these paths on the final layout with the timer's preset and clear arcs turned on, and ``make quad-do-reset-paths`` does the same for ``quad``. This record is of release 1.2's layouts. Nothing was changed in them, and a path that misses is listed with its slack.

Method
------

Every session reads one corner with the flow's own extraction of it (``final_slow.spef`` for setup, ``final_fast.spef`` for hold) and the functional constraints at one speed grade, so each revision takes four sessions. The synchronizers are found from the netlist: an input port that reaches a single register, whose output reaches a single register on the same clock, whose output reaches clear pins. The script fails unless it finds exactly one on every clock. Its clear pins are the clear pins in the fanout of that second stage. Every path starts at the second stage's clock edge, passes one of those clear pins and its register, and is reported once per endpoint, at its worst. Endpoints fall into these classes:

==================== =============================================================================
Class                Endpoint
==================== =============================================================================
port                 an output port
sram                 a pin of an SRAM macro
other register       a data pin of a register that this reset does not clear
cleared register     a data pin of a register that this reset clears
clock gate           the enable of a clock gate
scan data            a scan data pin (``SCD``), which functional mode does not select
check                the recovery (setup) or removal (hold) check on a clear pin of this reset
==================== =============================================================================

An endpoint is called gated when the synchronized reset also reaches it without a clear pin. These are the AND gates of row P2 in front of the SRAM enables, ``linkN_ready`` and ``drain_tvalid``, and 19 clock gates.

The clear arc is the assertion edge only (clear pin falling, output falling). Recovery and removal check the release edge, so the setting leaves them unchanged. With it on, the worst recovery slack of the base at 130 MHz is 2.485 ns and the worst removal slack 0.346 ns, the same figures that the flow's final report gives with it off.

Results
-------

Setup at slow_1p08V_125C, in ns. Every path starts at the second stage (``u_reset_core.stage2`` or ``u_reset_bus.stage2``). The worst path is named by the cleared register that it passes and its endpoint, and it is the same at both grades. The bus reset reaches no SRAM.

======== ============ ================ ========= ======= ======= ===================================================================================
Revision Reset        Class            Endpoints 118 MHz 130 MHz Worst path (cleared register, endpoint)
======== ============ ================ ========= ======= ======= ===================================================================================
base     rst_core_n   port             93        -2.368  -3.150  ``u_axil.ready_enable``, ``axil_wready``
base     rst_core_n   sram             1,203     -1.230  -2.012  ``u_merge.slot_host_byte_mask[1]``, ``u_cal`` ``A_BM[11]``
base     rst_core_n   other register   1,623     -2.234  -3.016  ``u_merge.clear_last_left[1]``, ``u_merge.slot_pixel[5]``
base     rst_core_n   cleared register 1,313     -2.854  -3.636  ``u_merge.clear_last_left[1]``, ``u_image_ctrl.flush_end[19]``
base     rst_core_n   clock gate       105       -2.573  -3.355  ``u_merge.clear_last_left[1]``, ``g_link[1]`` entry 5 gate
base     rst_core_n   scan data        1,333     +2.113  +1.331  ``u_drain.drain_tdata[2]``, ``u_image[3].u_lane.weight_q[6]``
base     rst_core_n   check            1,335     +3.267  +2.485  ``u_drain.drain_tdata[9]``, its clear pin
base     rst_bus_n    port             41        +6.627  +5.063  ``u_axil.axil_rdata[9]``, ``axil_rdata[9]``
base     rst_bus_n    other register   176       -1.487  -2.269  ``u_axil.access_addr[7]``, ``u_regs.access_rdata[16]``
base     rst_bus_n    cleared register 96        +11.702 +10.138 ``u_axil.state[0]``, itself
base     rst_bus_n    clock gate       2         +2.405  +1.623  ``u_axil.access_req``, ``u_regs`` access gate
base     rst_bus_n    scan data        95        +12.417 +10.853 ``u_axil.access_addr[7]``, ``u_axil.access_wdata[12]``
base     rst_bus_n    check            96        +13.693 +12.129 ``u_axil.axil_rdata[26]``, its clear pin
``quad`` rst_core_n   port             93        -3.809  -4.591  ``u_axil.ready_enable``, ``axil_wready``
``quad`` rst_core_n   sram             1,203     -1.978  -2.760  ``u_matrix_fetch.macro_select[0]``, ``u_matrix[0]`` ``A_WEN``
``quad`` rst_core_n   other register   1,650     -4.695  -5.477  ``u_image[1].u_lane.forward``, ``u_image[1].u_lane.g_element[0].sum[6]``
``quad`` rst_core_n   cleared register 1,317     -3.820  -4.602  ``u_image_ctrl.s10_host_read``, ``u_image_ctrl.host_rdata[28]``
``quad`` rst_core_n   clock gate       106       -3.298  -4.080  ``u_image_ctrl.flush_end[2]``, ``u_merge`` clear gate
``quad`` rst_core_n   scan data        1,335     +0.377  -0.405  ``u_image_ctrl.s9_drain``, ``u_drain.g_buffer[1].sums[39]``
``quad`` rst_core_n   check            1,339     +1.394  +0.612  ``u_image[0].u_lane.op_zero``, its clear pin
``quad`` rst_bus_n    port             41        +6.500  +4.936  ``u_axil.axil_rdata[24]``, ``axil_rdata[24]``
``quad`` rst_bus_n    other register   176       -1.140  -1.922  ``u_axil.access_req``, ``u_regs.access_rdata[17]``
``quad`` rst_bus_n    cleared register 96        +11.630 +10.066 ``u_axil.state[2]``, ``u_axil.axil_rdata[17]``
``quad`` rst_bus_n    clock gate       2         +0.924  +0.142  ``u_axil.access_req``, ``u_regs`` access gate
``quad`` rst_bus_n    scan data        95        +13.018 +11.454 ``u_axil.access_wstrb[3]``, ``u_axil.access_wdata[13]``
``quad`` rst_bus_n    check            96        +13.516 +11.952 ``u_axil.access_wdata[1]``, its clear pin
======== ============ ================ ========= ======= ======= ===================================================================================

Hold at fast_1p32V_m40C, in ns, is the same at both grades, and every class meets it:

======== ============ ================ ====== ======================================================================================
Revision Reset        Class            Worst  Worst path (cleared register, endpoint)
======== ============ ================ ====== ======================================================================================
base     rst_core_n   port             +0.855 ``u_drain.drain_tdata[13]``, ``drain_tdata[13]``
base     rst_core_n   sram             +0.741 ``u_image_ctrl.byte_mask[3]``, ``u_image[5]`` ``A_BM[31]``
base     rst_core_n   other register   +0.751 ``u_merge.slot_host_wdata[25]``, ``u_image[4].u_lane.g_element[0].sum[25]``
base     rst_core_n   cleared register +0.498 ``u_image_ctrl.s7_host_write``, ``u_image_ctrl.s8_host_write``
base     rst_core_n   clock gate       +0.836 ``u_image[5].u_lane.read_issued``, ``u_image[5]`` image gate
base     rst_core_n   scan data        +0.401 ``u_image_ctrl.s7_host_read``, ``u_calib.s4_pixel[11]``
base     rst_core_n   check            +0.346 ``u_regs.host_wdata[8]``, its clear pin
base     rst_bus_n    port             +0.826 ``u_axil.axil_rdata[17]``, ``axil_rdata[17]``
base     rst_bus_n    other register   +0.946 ``u_axil.access_wdata[31]``, ``u_regs.host_wdata[31]``
base     rst_bus_n    cleared register +0.848 ``u_axil.access_wdata[28]``, itself
base     rst_bus_n    clock gate       +1.292 ``u_axil.state[1]``, ``u_axil`` transfer gate
base     rst_bus_n    scan data        +0.755 ``u_axil.access_wdata[14]``, ``u_axil.access_wdata[8]``
base     rst_bus_n    check            +0.651 ``u_axil.access_wdata[27]``, its clear pin
``quad`` rst_core_n   port             +1.222 ``g_link[1].u_link_rx.room``, ``link1_ready``
``quad`` rst_core_n   sram             +0.879 ``u_image_ctrl.image_enable[1]``, ``u_image[1]`` ``A_MEN``
``quad`` rst_core_n   other register   +0.976 ``u_image[0].u_lane.forward``, ``u_image[0].u_lane.g_element[1].drained[15]``
``quad`` rst_core_n   cleared register +0.685 ``g_link[0].u_link_rx.read_ptr[0]``, itself
``quad`` rst_core_n   clock gate       +1.031 ``u_image[1].u_lane.read_issued``, ``u_image[1]`` image gate
``quad`` rst_core_n   scan data        +0.623 ``g_link[0].u_link_rx.write_ptr[1]``, ``g_link[0].u_link_rx.write_ptr[2]``
``quad`` rst_core_n   check            +0.324 ``u_merge.slot_host_macro[2]``, its clear pin
``quad`` rst_bus_n    port             +0.833 ``u_axil.axil_rdata[30]``, ``axil_rdata[30]``
``quad`` rst_bus_n    other register   +0.933 ``u_axil.access_addr[6]``, ``u_regs.host_row[5]``
``quad`` rst_bus_n    cleared register +0.883 ``u_axil.access_addr[5]``, itself
``quad`` rst_bus_n    clock gate       +1.300 ``u_axil.state[0]``, ``u_axil`` transfer gate
``quad`` rst_bus_n    scan data        +0.800 ``u_axil.access_addr[6]``, ``u_axil.access_addr[7]``
``quad`` rst_bus_n    check            +0.695 ``u_axil.access_addr[5]``, its clear pin
======== ============ ================ ====== ======================================================================================

The worst port path of the core reset at 118 MHz, base (the flow's timer, slow corner)::

    0.000    3.076 ^ u_reset_core.stage2$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    0.358    3.433 v u_reset_core.stage2$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    ...      (test mode mux and 10 buffers of the reset tree)
    0.414   14.656 v u_axil.ready_enable$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
    0.202   14.858 v _6796_/X (sg13g2_and2_1)
    0.001   15.059 v axil_wready (out)
   -6.800   12.691   output external delay
           -2.368   slack (VIOLATED)

The launch is the core edge at 8.474 ns, between two bus edges, and the capture is the next bus edge, as row P3 describes.

What the misses mean
--------------------

Setup misses by 1 to 5.5 ns in every core reset class but scan data, mainly because the reset crosses a deep tree before it reaches a clear pin (3.6 ns from the second stage on the worst base path at the slow corner), and the clear then starts a whole register-to-register path. The timer takes no account of logic values, so each class needs its own reading:

- Cleared registers are held by their own clear for the whole reset, which lasts at least 32 core cycles, so a late value at their data pins is never kept.
- The gated endpoints are the AND gates of row P2. The reset holds one input of each gate at 0 from the first edge after it asserts, so a late change on the other input cannot reach the pin. That argument needs the reset's own path to the gate to meet setup, and sign-off times that path. The gated SRAM enables meet setup even through the clear pins in the base (+0.786 ns at 118 MHz, +0.004 ns at 130 MHz), and in ``quad`` they miss by up to 2.760 ns (``u_matrix[0]`` ``A_WEN``). At 130 MHz ``link0_ready`` to ``link3_ready`` miss by up to 2.889 ns in the base and 3.850 ns in ``quad``.
- The AXI4-Lite ready outputs are not gated by the core reset. They miss by 2.368 ns (base) and 3.809 ns (``quad``) at 118 MHz, and by 3.150 ns and 4.591 ns at 130 MHz. This is the open case of row P3, now with a figure. The integration notes require the host not to start an access while it asserts the core reset.
- The SRAM data, mask and address pins are not gated, but the macro is disabled at that edge by its gated enable. The kit's model ignores them then. Whether the macro's own setup checks on those pins matter while it is disabled was not checked.
- ``drain_tdata``, ``drain_tuser`` and ``drain_tlast`` miss while ``drain_tvalid`` is held low, which makes them meaningless to the receiver.
- Other registers and clock gates (for example the link FIFO entries, ``u_merge.slot_pixel`` and the lanes' sum registers) can take an unsettled value at the first edge after the reset asserts. This is harmless only where a cleared register qualifies their content. This run does not show that for each of them. The four-state reset check comes closest, and it runs without delays.
- The bus reset alone reaches core registers of ``u_regs`` through the slave's cleared registers. Most of them are data (``access_rdata``, ``idle_limit``, ``flush_pixel``), but at 130 MHz the command registers ``cmd_flush``, ``cmd_clear_image``, ``cmd_clear_last`` and ``counters_clear`` also miss (worst -0.718 ns in the base, -0.939 ns in ``quad``), and in ``quad`` ``cmd_clear_image`` and ``cmd_clear_last`` miss at 118 MHz too (-0.157 ns). So does ``access_error``, which selects an SLVERR response (-0.645 ns in the base at 130 MHz, -0.592 ns and -1.374 ns in ``quad``). The interface lets an accepted write that meets a bus reset take effect or not, but it does not allow a command that the host never wrote. Whether the command decode is qualified by a register that is cleared in time was not checked. This needs review.
- ``quad``'s scan data class misses at 130 MHz (-0.405 ns). The scan data pin is not selected in functional mode, and shift mode bypasses the synchronizers.

Checks of the script
--------------------

Each of these inputs made the script fail, and it passed again once the input was restored:

- The shift constraints (``make reset-paths-fault``, which passes only when the script stops with ``no reset synchronizer found on shift_core``). ``test_mode`` at 1 takes the reset ports past their synchronizers.
- The clear arcs left off, so that only the clear pins' own checks remained: ``no setup path from rst_bus_n passes a clear pin beyond the clear pins' own checks``.
- One class line left out of each reset's section: ``8 reset sections and 48 class lines over 4 sessions``.
- A session that ended without its closing line.
- A parasitics file that does not exist, and ``quad``'s slow-corner SPEF read with the base layout (``4543 drivers without parasitics``).

Run times and what was not run
------------------------------

With the final reports in place, each target takes 9 to 10 s for its four sessions on 4 cores. The first run of each took 24 s (base) and 51 s (``quad``), because make ran the flow's timing reports of the final layout again (and, for ``quad``, those of the routed stages), since their scripts were newer than the copied reports. The SPEF files that this wrote are byte for byte the released ones.

The typical corner and shift mode were not timed. Sign-off does not time these paths, so no second timer confirms the figures. Only the worst path to each endpoint is kept, so the other clear pins through which an endpoint misses are not listed. No path was checked for whether it can be sensitized.
