Metal-only change, trial
========================

The metal-only change stage (``flow/metal_eco.tcl``, ``make metal-eco``) was qualified by a trial change that is not delivered. It ran three times on the base layout: on that of commit 8eead91, the first with spare cells; with the same files on that of commit b2641d5, whose tie nets are renamed and which is otherwise the same cell for cell and wire for wire; and on that of commit df2a705, whose spare flops have their clocks tied (run record 015), with the stage of that commit, which clocks a taken spare flop from a leaf net of the tree. The figures below are from the last run unless a section says otherwise. The trial adds a status bit, so it needs a spare flop and a few gates, and it lies in the busiest part of the layout, the lane between the image columns at the inner corner (x 915 to 1115 um), where the control registers' read data and counters are placed. Status bit 6 reports that an access was answered with an error since the counters were last cleared. In ``ctrl_regs`` a register ``error_seen`` is set by ``access_error`` and cleared by ``counters_clear``, and the status word takes it as bit 6. The patch adds 12 lines and changes one::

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

The gate-level change, in which the first two runs took ``counters_clear`` from a repair buffer of that layout (``rebuffer6854/X``)::

    gate error_hold  nor2  A=u_regs.access_error$_DFFE_PP0P_/Q B=error_seen Y=error_seen_hold_n
    gate error_next  nor2  A=error_seen_hold_n B=u_regs.counters_clear$_DFF_PP0_/Q Y=error_seen_next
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
error_hold  NOR2     ``spare_18_nor2_1_0``     71.3 um
error_next  NOR2     ``spare_19_nor2_1_0``     54.2 um
error_seen  flop     ``spare_18_sdfrbpq_1_0``  25.0 um
error_read  NAND2    ``spare_18_nand2_1_0``    107.1 um
others_n    INV      ``spare_20_inv_1_1``      96.6 um
bit6        NAND2    ``spare_19_nand2_1_0``    15.3 um
=========== ======== ========================= ================================

Clusters 18, 19 and 20 lie 178 um apart on the lane at y 987, 1164 and 1341 um, and the change's pins lie among them. The spare flop's clock moved from its tie net to the leaf net ``clknet_leaf_75_clk_core``, whose buffer stands 51.9 um away and drove 5 registers. Its reset moved to the reset net of ``access_error``, and the tie cell that held the reset now drives nothing and stays in place.

Routing
-------

Eighteen nets lost their wires and were routed again: the six new nets, the six existing nets that gained or lost a pin (the clock leaf among them), and six spare tie nets. The router also moved three neighbouring signal nets (``_0127_``, ``u_regs._1027_``, ``net13650``). No cell, place, master or supply shape changed, and the router reported 0 rule and 0 antenna violations. The longest new net is ``status_others_n`` at 199.7 um, and the largest gain on an existing net is 206.9 um (``u_regs._0081_``, the status decode). The clock leaf grew by 51.8 um. The stage took a few seconds, of which detailed routing took 1.1 s. With synthesis of the patched copy and the GDS, ``make metal-eco`` took about a minute.

Timing
------

Setup and hold at the read data register's input, from the flow's endpoint table on each layout's own extraction, in ns (setup at the slow corner, hold at the fast), and the worst paths through the changed nets (``make metal-eco-timing``):

======================================================= ====== ============= ============= =====
Path                                                    Layout Setup 130 MHz Setup 118 MHz Hold
======================================================= ====== ============= ============= =====
Read data bit 6 (``access_rdata[6]``)                   base   1.363         2.145         0.233
Read data bit 6 (``access_rdata[6]``)                   change 1.035         1.817         0.234
``error_seen`` (spare flop) from ``access_error``       change 4.589         5.371         0.327
Worst path through any changed net                      change 0.860         1.642         0.176
======================================================= ====== ============= ============= =====

The worst path through a changed net is a counter's bit on the neighbour ``u_regs._1027_``. Sign-off's timing checks of the changed layout passed at both grades (below).

Sign-off
--------

``signoff run signoff/dap_projector_eco_130.toml -D eco=trial -D base=build/layout -D limits=dap_projector_130`` with every group but function, power and the release groups (``--only lock,design,timing,frozen,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,drc,lvs``) first failed frozen on the spare flop's clock::

    FAIL  frozen       10 of 11 items passed, 189 s
            fail clock_tree: 1 changes: spare_18_sdfrbpq_1_0 (was on spare_18_tie_low_2.L_LO, is on clkbuf_leaf_75_clk_core.X)

That is the one clock tree change that the plan allows, and both change configurations now except spare flops from the frozen table, with the reason. Run again, frozen passed at both grades::

    PASS  frozen       12 of 12 items passed, 74 s
            note: clock_tree: frozen.except allows 1 changes

The other 21 groups passed in that run (28 minutes)::

    PASS  equiv        6 of 6 items passed, 122 s
    PASS  slack        42 of 42 items passed, 180 s
    PASS  routing      6 of 6 items passed, 525 s
    PASS  rtl          7 of 7 items passed, 1227 s
    PASS  lvs          11 of 11 items passed, 1364 s
    PASS  drc          3 of 3 items passed, 1689 s
    figures: ... period_ns=7.692 setup_slack_ns=0.21474 hold_slack_ns=0.048306 ...

At 118 MHz (``--only timing``) setup slack was 0.997 ns and hold slack 0.048 ns. Both equal the base layout's sign-off figures of the release run to within 0.1 ps (run record 018).

``make metal-eco-base-layers`` compared the 10 layers outside the metal stack that hold shapes in the GDS before and after the change and found them equal (Activ, GatPoly, Cont, pSD, DigiBnd, SRAM, NWell, TEXT, Recog and prBoundary). ``make metal-eco-eq`` proved the changed netlist equal to the patched RTL (EQUIVALENT, exit 0).

Earlier runs
------------

A first version put the new bit at bit 29 and failed the equivalence check after 8 minutes with no answer. Only the counters have a bit 29, and synthesis had narrowed that bit's read enable to the counter addresses, so the status decode under it never selected the new bit. A change that joins an existing multiplexer must use an enable that already covers the new address. Bit 6 has such an enable, since bits 0 to 5 of the status word share it.

On the layout of commit 8eead91 sign-off could not read the changed layout, because the spares' tie nets carried the names of their tie cells. Its parasitics check failed on every spare tie net, and its netlist reader stopped on the first of them::

    fail slow_1p08V_125C: 205 of 35125 loaded nets have no or partial parasitics (unrouted or open?): spare_00_tie_high_0, ...
    ERROR: Cannot add cell `\spare_00_tie_high_0' because a signal with the same name was already created

On the layout of commit b2641d5, with the tie nets renamed and the spare flops on the tree, the same change took the same spares (clusters 18 and 19), routed 15 nets and 3 neighbours with a longest new net of 200.7 um, and passed the same sign-off groups at 130 MHz (26 minutes), equivalence and the base-layer comparison. Those layouts were not released, because the spare flops on the tree broke the revisions' clock agreement (run record 015).

``make metal-eco-faults`` runs the stage on four changes that it must refuse: a gate with no spare of its function, a net and a pin that do not exist, and a new net driven past the fanout limit. Each is refused. With a valid change in place of one of them the target failed.

Not run
-------

The testbench was not run on the patched source, because the reference model does not know the new bit, and so neither were coverage, mutants, the netlist simulation, power and IR drop. The quad revision was not tried. The spare flop is not in a scan chain, so the new register is not scanned.
