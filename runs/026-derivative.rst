Derivative of 12 elements
=========================

The derivative ``e12`` is the base revision built with ``NUM_ELEMENTS`` = 12 (doc/plan.rst, "Derivative of 12 elements"). This record gives the runs that brought it up on the working tree, in ``build/layout_e12``, before the whole run of record 027 built it again from a clean checkout. Layouts ran on eight threads.

Source, bench and synthesis
---------------------------

``make e12-rtl`` copies the source into ``build/e12/rtl`` and sets the top's ``NUM_ELEMENTS`` to 12, and the copy is checked to differ from the source in that one line. Sign-off's lock, design and bench checks of ``dap_projector_e12`` passed on it at once (16 of 16 bench items, ``bench_cycles_per_event`` 2), since the testbench reads the element count from ``ID``. Synthesis at 7.692 ns gave 21,703 cells, 7,008 of them registers, and 480,425 um2 of standard cells, met by its estimate with 0.02 ns to spare (the plan's table by unit).

Outline and placement
---------------------

The outline was derived from that synthesis and the base's ratio of placed to synthesized area, and placed once:

======================================== =================
Figure                                   ``e12``
======================================== =================
Die                                      2,059.20 x 2,082.78 um
Notch                                    934.56 x 1,186.92 um, 25.9% of the box
Placeable area                           1,298,911 um2
Expected utilization                     49.7%
Placed cells and spares                  635,934 and 7,787 um2
Placed utilization                       49.6% (logic 49.0%, spares 0.6%)
======================================== =================

The placement is within 0.1 point of the estimate, so the outline was frozen with no correction. The first placement failed one item of the floorplan check::

    net reach rst_core_sync_n        u_merge           183.4 um at cluster 07, 97 loads
    FAIL  spare-nets   1 faults: rst_core_sync_n in u_merge 183.4 um

The shorter west arm puts eight of ``u_merge``'s registers in the room beside ``u_last``, whose one cluster stood 183.4 um from the core reset's tree. The room now has its clusters at the lane pitch, two of them, and the check passed with the farthest figure at 136.5 um (``u_merge``, ``u_image_ctrl`` and ``u_matrix_fetch`` at cluster 23), 37 clusters in all. Global routing left 7,866 edges above the adjusted capacity, all with free tracks, against 8,965 in the base.

Clock insertion
---------------

The first tree was built to 2.60 and 1.14 ns, a guess below the base's 2.90 and 1.27 ns. Its log showed that the image tree alone reached its macros in 0.463 ns at the fast corner, which would have left the image macros a lead of about 0.62 ns, below the plan's window from 0.64 ns::

    delay tree clkbuf_0_clk_core/A before its delay cells: slow 2.308 (target 2.600), fast 1.040 (target 1.140)
    delay tree clk_core_image_sram_root/A before its delay cells: fast 0.463 (target 0.390)

That run was stopped at the tree stage, and the targets were set to 2.72 and 1.22 ns, as the plan derives them. The layout then routed with no DRC or antenna violation, and ``make clock-plan`` passed:

================================================= ===================== =====================
Figure (ns)                                       Slow                  Fast
================================================= ===================== =====================
Registers' mean arrival, ``clk_core``             2.757                 1.155
Image macros' lead                                1.723 to 1.765        0.718 to 0.737
Table macros' lead                                1.144 to 1.209        0.435 to 0.482
``u_last``'s lead                                 1.441                 0.583
Port registers from the mean                      -0.068 to +0.050      -0.064 to +0.038
Worst ``A_DIN`` hold before repair                                      +0.367 (image 5), +0.214 (matrix 1)
================================================= ===================== =====================

The registers' mean at the fast corner came 0.065 ns under its target, because the delay cells ahead of the root were chosen for the least miss at both corners. The image macros' lead still lies 0.08 ns inside its window.

Timing, hold cells and power
----------------------------

The flow's timing of the final layout at 130 MHz gave a worst register setup slack of +0.240 ns and a hold slack of +0.051 ns. The worst setup paths are the core reset's gate of ``link3_ready`` (+0.240 ns, 3.15 ns of cells from ``u_reset_core.stage2``), a counter's carry in ``u_regs`` (+0.321 ns, 6.7 ns of cells) and a clock gate enable behind the port reset (+0.370 ns). ``make hold-classes`` found 75 hold cells, none in the SRAM class: 61 on port inputs, 7 on port outputs, 3 on shift paths, 3 between registers and 1 with no hold path.

Sign-off of both grades on this layout passed every check but the record, which had no row for the derivative's configurations yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dap_projector_e12: run once with --record, and commit it
    SIGNOFF FAIL dap_projector_e12 (not signed off): 29 passed; failed: record

It gave 43.03 mW at 118 MHz and 47.40 mW at 130 MHz, a drop of 0.135% and 0.149%, hold +0.050 ns, DRC and LVS clean, and mutants caught at 100% of all and of control at both grades.

Project checks
--------------

``make e12-signoff-checks`` runs the checks of ``make signoff`` on the derivative. Two failed at first:

- The equivalence proof of the placed netlist against the source ended with no answer, on all 64 bits of ``drain_tdata``'s data. Proved against the synthesized netlist it ended the same way. At 12 elements the drain's beat counter selects a 64-bit beat of a 384-bit buffer, and its values 6 and 7, which no reset leads to, select past the end, where the source's value is unknown. The proof took that unknown as a free input that the netlist must follow for every value, which no netlist can. Taken as a free choice of the netlist, the placed netlist is proved equal to the source. The base and ``quad`` have eight beats of a 512-bit buffer and no such select, and their proofs are unchanged.
- The four-state reset check expected 16 elements from ``ID`` unless the bench set the count itself, which a netlist cannot take. The bench now expects the count that the design holds.

With both mended, every check passed: the four-state check with its broken copies, the scan shift of the placed and final netlists, the floorplan check and its five damaged copies, the equivalence of the placed and routed netlists, ``make port-reset`` and its fault run, ``make clock-plan`` and its four damaged inputs, the unknown-value reset test in the four reset runs on the source and the final netlist with the test's own faults, and the tables of hold cells, setup paths and reset paths.

Metal-only change stage
-----------------------

The trial change ``flush_gate`` was made on this layout with gates of its own (``eco/metal/flush_gate_e12.gates``): the multiplexer in cluster 28 beside the flush register, the bus reset from the buffer that carries it into ``u_regs``. It took one spare and routed with no DRC or antenna violation, the layers below Metal1 were equal to the layout's, the changed netlist was proved against the patched source, and the changed paths met setup by +0.769 ns at 130 MHz and hold by +0.449 ns. Its longest new net, 286.4 um, is the tap of the bus reset 250 um east of the cluster, and a cluster nearer that buffer would shorten it.

Not run or open
---------------

The image macros draw 3.12 mW each at 118 MHz against 2.65 mW in the base, over the same workload window of 16,448 cycles and 7,968 events. The activity that sign-off reads has every macro enabled more of the time than in the base's run (``u_image[0]``'s ``A_MEN`` high 61.4% of the time against 56.0%, ``u_cal``'s 28.0% against 25.6%), and why the run at 12 elements accesses the macros more often was not traced. The figures above come from the working tree; record 027 gives those of the whole run.
