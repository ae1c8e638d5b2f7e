Metal-only change, trial
========================

The metal-only change stage (``flow/metal_eco.tcl``, ``make metal-eco``) was qualified by a trial change that is not delivered, first on the base layout of commit 8eead91, the first with spare cells, and again, with the same files, on the base layout after the spares' tie nets were renamed (stage code of commit 3137688, layout as built by commit b2641d5). Both layouts are the same cell for cell and wire for wire, apart from the tie nets' names, and the stage mapped, routed and timed the change the same way on both. The trial adds a status bit, so it needs a spare flop and a few gates, and it lies in the busiest part of the layout, the lane between the image columns at the inner corner (x 915 to 1115 um), where the control registers' read data and counters are placed. Status bit 6 reports that an access was answered with an error since the counters were last cleared. In ``ctrl_regs`` a register ``error_seen`` is set by ``access_error`` and cleared by ``counters_clear``, and the status word takes it as bit 6. The patch adds 14 lines and changes one::

    +  logic        error_seen;
    -  assign status = {26'd0, st_clearing, st_flushing, st_jump, st_empty,
    +  assign status = {25'd0, error_seen, st_clearing, st_flushing, st_jump, st_empty,
    +  // an access answered with an error since the counters were last cleared
    +  always_ff @(posedge clk_core or negedge rst_n) begin
    +    if (!rst_n) begin
    +      error_seen <= 1'b0;
    +    end else if (counters_clear) begin
    +      error_seen <= 1'b0;
    +    end else if (access_error) begin
    +      error_seen <= 1'b1;
    +    end
    +  end

The gate-level change::

    gate error_hold  nor2  A=u_regs.access_error$_DFFE_PP0P_/Q B=error_seen Y=error_seen_hold_n
    gate error_next  nor2  A=error_seen_hold_n B=rebuffer6854/X Y=error_seen_next
    flop error_seen  clk_core  D=error_seen_next RESET_B=u_regs.access_error$_DFFE_PP0P_/RESET_B Q=error_seen
    gate error_read  nand2 A=error_seen B=u_regs._0081_ Y=status_error_n
    gate others_n    inv   A=u_regs._0249_ Y=status_others_n
    gate bit6        nand2 A=status_others_n B=status_error_n Y=status_bit6
    connect u_regs._1945_/A2 status_bit6

Gates and spares
----------------

The change was written as six cells and one reconnection. The read data of bit 6 is an AND-OR gate (``u_regs._1945_``) whose OR input gathers every register that has a bit 6, under the read enable that bits 0 to 7 share. The new bit is ANDed with the status address decode (``u_regs._0081_``) and ORed into that input.

=========== ======== ========================= ================================
Cell        Function Spare                     Distance from its pins' centroid
=========== ======== ========================= ================================
error_hold  NOR2     ``spare_18_nor2_1_0``     69.6 um
error_next  NOR2     ``spare_19_nor2_1_0``     54.2 um
error_seen  flop     ``spare_18_sdfrbpq_1_0``  52.4 um
error_read  NAND2    ``spare_18_nand2_1_0``    111.2 um
others_n    INV      ``spare_19_inv_1_1``      34.9 um
bit6        NAND2    ``spare_19_nand2_1_0``    46.6 um
=========== ======== ========================= ================================

Clusters 18 and 19 lie 178 um apart on the lane, at y 987 and 1164 um, and the change's pins lie between them, so each cell is about 35 to 110 um from the point it serves. The reset pin of the spare flop moved from its tie to the reset net of ``access_error``, and the tie cell that held it now drives nothing and stays in place.

Routing
-------

Fifteen nets lost their wires and were routed again: the six new nets, the five existing nets that gained or lost a pin, and four spare tie nets. The router also moved three neighbouring signal nets (``_0345_``, ``net1723``, ``net7076``). No cell, place, master or supply shape changed, and the router reported 0 rule and 0 antenna violations. The longest new net is ``error_seen_hold_n`` at 200.7 um, and the largest gain on an existing net is 203.5 um (``net6854``, the buffered ``counters_clear``). The stage took 4 s, of which detailed routing took 1.3 s. With synthesis of the patched copy and the GDS, ``make metal-eco`` took 48 s, and the equivalence proof took 8 s.

Timing
------

The worst paths through the changed nets were timed by the flow on the changed layout's own extraction (``make metal-eco-timing``), and through the same existing nets of the base layout. Times are in ns, setup at the slow corner and hold at the fast. The read data's worst setup path starts at ``u_axil.access_addr[9]`` and its worst hold path at a counter's bit 6.

======================================================= ====== ============= ============= =====
Path                                                    Layout Setup 130 MHz Setup 118 MHz Hold
======================================================= ====== ============= ============= =====
Read data bit 6 (``access_rdata[6]``)                   base   1.447         2.229         0.242
Read data bit 6 (``access_rdata[6]``)                   change 1.069         1.851         0.320
``error_seen`` (spare flop) from ``access_error``       change 4.751         5.533         0.498
======================================================= ====== ============= ============= =====

On the first layout, sign-off's timing checks (``--only timing``) of the changed layout passed slack, clocks, electrical, corners, constraints and exceptions at both grades, and failed parasitics (below). On the renamed layout they passed at both grades, parasitics included, and so did the frozen check of the 118 MHz configuration (``--only timing,frozen``). Setup slack was 0.876 ns at 118 MHz and 0.094 ns at 130 MHz, and hold slack 0.045 ns, as on the layout before the change. At the changed endpoints sign-off read ``access_rdata[6]`` at 1.865 and 1.083 ns of setup and 0.220 ns of hold, and the spare flop's data pin at 5.546 and 4.764 ns of setup and 0.497 ns of hold. The flow's worst core setup at 130 MHz moved from 0.059 to 0.058 ns.

Findings
--------

A first version put the new bit at bit 29 and failed the equivalence check after 8 minutes with no answer. Only the counters have a bit 29, and synthesis had narrowed that bit's read enable to the counter addresses, so the status decode under it never selected the new bit. A change that joins an existing multiplexer must use an enable that already covers the new address. Bit 6 has such an enable, since bits 0 to 5 of the status word share it.

On the layout of commit 8eead91 sign-off could not read the changed layout, because the spares' tie nets carried the names of their tie cells. Its parasitics check failed on every spare tie net (205 in the base, 204 after the change), and its netlist reader stopped on the first of them, so the frozen check did not run::

    fail slow_1p08V_125C: 205 of 35125 loaded nets have no or partial parasitics (unrouted or open?): spare_00_tie_high_0, ...
    ERROR: Cannot add cell `\spare_00_tie_high_0' because a signal with the same name was already created

The spares stage now names the tie nets apart (run record 015). The change stage finds tie nets by their driver, so it does not depend on their names. On the renamed layout the same change gave the same spares, nets, wire lengths and path timing, and sign-off's checks of the 130 MHz configuration, with all but the function, power and release groups, passed (``signoff run signoff/dap_projector_eco_130.toml -D eco=trial -D base=build/layout -D limits=dap_projector_130 --only lock,design,timing,frozen,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,drc,lvs``, 22 groups, 26 minutes)::

    PASS  equiv        6 of 6 items passed, 131 s
    PASS  frozen       11 of 11 items passed, 326 s
    PASS  lvs          11 of 11 items passed, 890 s
    PASS  rtl          7 of 7 items passed, 1428 s
    PASS  drc          3 of 3 items passed, 1534 s
    figures: ... setup_slack_ns=0.094154 hold_slack_ns=0.044609 ...
    report.json: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 18

The frozen check kept base layers, placement, clock tree, ports, pins, pin order, outline and TopVia1 to TopMetal2, and counted 18 nets routed again, the 15 changed nets and the 3 neighbours. ``make metal-eco-base-layers`` compared the 10 layers outside the metal stack that hold shapes in the GDS before and after the change and found them equal (Activ, GatPoly, Cont, pSD, DigiBnd, SRAM, NWell, TEXT, Recog and prBoundary, 10 s). ``make metal-eco-eq`` proved the changed netlist equal to the patched RTL.

``make metal-eco-faults`` ran the stage on four changes that it must refuse: a gate with no spare of its function, a net and a pin that do not exist, and a net driven past the fanout limit. Each was refused, and with a valid change in place of one of them the target failed. A copy of the stage that moved one cell and cut one pin after the edits failed on both.

Not run
-------

The testbench was not run on the patched source, because the reference model does not know the new bit, and so neither were coverage, mutants, the netlist simulation, power and IR drop. The quad revision was not tried. The spare flop is not in a scan chain, so the new register is not scanned.
