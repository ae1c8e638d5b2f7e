Release 1.8
===========

Release 1.8 holds the drain select and the derivative's clock root of run record 028. It builds the base and ``quad`` again, unchanged, and the derivative from the changed source on its frozen outline.

Whole run, commit 1d434b4
-------------------------

``make signoff SIGNOFF_ARGS=--record`` ran once in a clean checkout of commit 1d434b4 beside the locked limits, with ``build/`` empty. It synthesized the three netlists, built the three layouts, ran every project check on all three and then the six sign-off runs in two waves of three with five threads each, the 118 MHz grades first. It ended with exit 0 after 7,075 s (118 minutes), and no configuration was run again. The machine's memory in use, sampled every 5 s, peaked at 33.9 GB of 47 GB (0.8 GB at the start), in the first wave. Every project check passed:

================================================ ==========================================================
Check                                            Result
================================================ ==========================================================
Drain select bench, 12 to 16 elements            pass at every count, release 1.7's select fails at counts
                                                 6 and 7 alone
Four-state reset check, source, synthesized,     pass on both revisions and the derivative, broken copies
placed and final netlists                        fail
Scan shift, placed and final netlists            pass, eight chains each, broken copies fail
Floorplan check                                  pass on all three, the derivative's five damaged copies
                                                 fail on their items
Equivalence, placed netlist with the source      EQUIVALENT, all three, the derivative with the base's
                                                 setting
Equivalence, routed netlist with the placed one  EQUIVALENT, all three
``quad`` against the base floorplan              equal, a copy with one pin moved fails
Port reset (``make port-reset``) and its fault   every figure met on all three, the fault run fails on the
run                                              ready outputs
Clock agreement                                  pass, 34 ps apart at most (``clk_bus``, slow)
Clock plan and ``make clock-plan-fault``         every macro and port register within the plan on all
                                                 three, damaged inputs fail
Unknown-value reset test, four runs, source and  RESET-X PASS on all three, release 1.4's source fails
final netlists                                   ready_p3 alone in both revisions, the test's faults fail
================================================ ==========================================================

The six verdicts and figures of that one run:

=============================== ============= ========== ========= ========== ============= =======================
Configuration                   Verdict       Setup (ns) Hold (ns) Power (mW) Coverage (%)  Mutants, all and control
=============================== ============= ========== ========= ========== ============= =======================
``dap_projector``               SIGNOFF PASS  0.000      +0.048    46.871     99.25, 97.80  100, 100
``dap_projector_130``           SIGNOFF PASS  0.000      +0.048    51.634     99.25, 97.80  100, 100
``dap_projector_quad``          SIGNOFF PASS  0.000      +0.042    48.491     99.27, 97.81  93, 100
``dap_projector_quad_130``      SIGNOFF PASS  0.000      +0.042    53.419     99.27, 97.81  97, 100
``dap_projector_e12``           SIGNOFF PASS  0.000      +0.051    42.500     99.25, 97.80  100, 100
``dap_projector_e12_130``       SIGNOFF PASS  0.000      +0.051    46.820     99.25, 97.80  100, 100
=============================== ============= ========== ========= ========== ============= =======================

Each setup figure is the data pin of ``u_port_reset``, which borrows and so has a slack of zero by construction. ``quad``'s 118 MHz run caught 28 of 30 mutants against 29 in release 1.7. Its second survivor is mutant 30, ``u_image_ctrl.running`` stuck at 0 in ``start_take``, which release 1.7's run proved equivalent and this run left undecided within the proof's time. No test can find it at the ports, since ``ctrl_regs`` raises ``cmd_start`` only when ``running`` was low at the edge before. The first survivor is the known one of ``IDLE_LIMIT``. ``runs/signoff.csv`` changed in the derivative's rows alone.

Base and ``quad`` against release 1.7
-------------------------------------

The synthesized netlists of the base and ``quad`` equal release 1.7's byte for byte. The changed tree stage leaves their register roots where they were, 245 um from the port, and ``make dropin-files`` against release 1.7's whole-run build (commit 6be7b47, whose source and flow release 1.7 holds unchanged) found their final DEFs and netlists equal line for line::

    drop-in files base_def: 923285 lines, 0 lines differ
    drop-in files base_netlist: 163354 lines, 0 lines differ
    drop-in files quad_def: 1013762 lines, 0 lines differ
    drop-in files quad_netlist: 178549 lines, 0 lines differ
    drop-in files moved_cell: 923285 lines, 2 lines differ

``make dropin-compare`` against the same build's views and DEFs passed for both revisions, with the outline, 510 pins, 22 obstructions, 508 model pins and 990 arcs at each corner, 14 macros, the grid and 697 spare and tie lines equal, and its damaged copies failed. ``make dropin-spares`` found the 492 spare cells and 205 tie cells in place, none taken, ``make dropin-arcs`` found no arc changed (largest change +0.0000 ns at each corner), and ``make clock-agreement`` against release 1.7 found every mean register arrival unchanged (+0.000 ns). Their sign-off figures equal release 1.7's but for ``quad``'s 118 MHz mutant figure above.

Derivative against release 1.7
-------------------------------

The derivative's layout from the whole run equals the one of run record 028 byte for byte. Its figures, with release 1.7's (run record 027):

======================================== ========================= =========================
Figure                                   1.8                       1.7
======================================== ========================= =========================
Synthesized cells (synthesis, sign-off)  21,574, 21,563            21,703, 21,692
Placed utilization                       49.7%                     49.6%
Register tree root from the clock port   931 um, port buffer        158 um
Registers' mean, slow and fast           2.745, 1.185 ns           2.757, 1.155 ns
Register setup, 118 and 130 MHz (flow)   +0.916, +0.131 ns         +1.022, +0.240 ns
Hold (sign-off, both grades)             +0.051 ns                 +0.050 ns
Hold cells, all and in the SRAM class    61, 0                     75, 0
IR drop, 118 and 130 MHz                 0.14%, 0.15%              0.14%, 0.15%
Power, 118 and 130 MHz                   42.50, 46.82 mW           43.03, 47.40 mW
Image macros' lead, fast and slow        0.687-0.702, 1.573-1.603  0.718-0.737, 1.723-1.765
Table macros' lead, slow and fast        1.176-1.257, 0.471-0.530  1.144-1.209, 0.435-0.482
``u_last``'s lead, fast and slow         0.581, 1.369              0.583, 1.441
Worst ``A_DIN`` hold before repair       +0.284 (image 5), +0.228  +0.367 (image 5), +0.214
                                         (``u_matrix[0]``)         (matrix 1)
Port registers from the mean, slow       -0.076 to +0.069 ns       -0.068 to +0.050 ns
Port registers from the mean, fast       -0.051 to +0.023 ns       -0.064 to +0.038 ns
Spares, ties, clusters                   444, 185, 37, none taken  444, 185, 37, none taken
Farthest register from a cluster         203.7 um (``u_calib``)    194.2 um (``u_merge``)
Farthest control net reach               158.4 um (port reset)     136.5 um (core reset)
======================================== ========================= =========================

By class, the hold cells are 1 in shift paths, 18 between registers, 41 at port inputs, none at port outputs and 1 with no hold path, against 3, 3, 61, 7 and 1 in release 1.7 (``make hold-classes``). The register setup at 130 MHz is the flow's final timing. At 118 MHz it is the worst endpoint of the flow's path classes of the final layout timed at 8.474 ns, ``pos_pixel[2]`` into ``u_image_ctrl.jump_end``, which is +0.134 ns at 7.692 ns. That register arrives 0.088 ns before the mean, inside the plan's input window, and release 1.7's worst path was the core reset's gate of ``link3_ready``. The derivative draws 0.53 mW less at 118 MHz, 0.59 mW of it in the clock tree cells (5.061 against 5.655 mW), while its image macros draw 18.698 against 18.700 mW, so the plan's corrected estimate (doc/plan.rst, "Derivative of 12 elements") holds for this layout too.

Release runs and hand-off
-------------------------

``signoff run --release`` ran on each of the six configurations in the same checkout after the whole run, three at a time with three or four threads each::

    SIGNOFF PASS dap_projector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dap_projector_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dap_projector_quad: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dap_projector_quad_130: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dap_projector_e12: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dap_projector_e12_130: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` took 22 minutes beside the first three and wrote and read back the views of the base, ``quad`` and the derivative. Each read-back passed, the base's and the derivative's truncated, renamed, swapped and foreign copies failed on their items, both revisions' views agreed and a moved pin failed that comparison, each grade's plain constraints gave every port the block's own slacks in OpenSTA alone while the damaged copies failed, and the timing models met setup and hold at both grades in the model top of each, which failed hold on the link inputs when clocked at the clock port. ``make integration-figures`` wrote ``doc/integration_figures.rst``, whose figures equal release 1.7's, and ``doc/integration_figures_e12.rst``.

Trial change
------------

The trial change ``flush_gate`` names its gates by instance, and the derivative's rebuilt netlist renamed both of them: the bus reset's buffer into ``u_regs`` is now ``rebuffer4507``, 121 um east of the flush register, and the image controller's gate is ``u_image_ctrl._2153_``. The first ``make eco-trial`` after the run made the change on the base and ``quad`` with release 1.7's results to the last digit (clusters 19 and 18, longest new nets of 119.7 and 102.3 um, changed paths at +0.617 and +2.021 ns of setup at 130 MHz and +0.210 and +0.218 ns of hold, both equivalent, 0 DRC and antenna violations), and stopped on the derivative at the old name::

    Error: metal_eco.tcl, 202 metal eco: line 4: no connected pin rebuffer4382/X

``eco/metal/flush_gate_e12.gates`` now names them, and ``make eco-trial`` ran again in the same checkout with that file alone changed, in 3 minutes. It found the base's and ``quad``'s changes up to date, checked their base layers again, and on the derivative took the multiplexer of cluster 28 again, routed four nets and two neighbours again, and left the layers below Metal1 equal, the changed netlist equivalent to its patched source and 0 DRC and antenna violations. Its longest new net is ``eco_cmd_flush`` at 151.1 um, against 286.4 um on release 1.7's layout, and its changed paths hold +1.921 and +2.703 ns of setup at 130 and 118 MHz and +0.209 ns of hold (release 1.7: +0.769, +1.551 and +0.449 ns).

Release commit and CI
---------------------

The release commit differs from 1d434b4 in what the run wrote: the README's figures and status, the run records and their table, ``runs/signoff.csv``, the integration figures, the integration notes' and plan's figures of the derivative and the derivative's picture, and in ``eco/metal/flush_gate_e12.gates``, which only ``make eco-trial`` reads and which that target ran again with. CI (``.ci/run``, ``make test``, which now runs the drain select bench) passed with an empty HOME in a clean checkout of commit 63937b8 in 773 s. That commit differs from 1d434b4 in run record 028 and the table of runs alone.

Excerpts of the sign-off reports
--------------------------------

Lines of each whole-run sign-off log (``build/signoff/NAME.log``), with the figures line cut to five of its figures:

``dap_projector``::

    PASS  slack        42 of 42 items passed, 278 s
    PASS  power        4 of 4 items passed, 598 s
    PASS  lvs          11 of 11 items passed, 860 s
    PASS  ir           2 of 2 items passed, 1107 s
    PASS  drc          3 of 3 items passed, 2045 s
    figures: power_mw=46.871 setup_slack_ns=0 hold_slack_ns=0.047882 die_area_um2=5.1684e+06 cell_area_um2=7.5112e+05
    SIGNOFF PASS dap_projector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``dap_projector_130``::

    PASS  slack        42 of 42 items passed, 380 s
    PASS  power        4 of 4 items passed, 664 s
    PASS  lvs          11 of 11 items passed, 1150 s
    PASS  ir           2 of 2 items passed, 1207 s
    PASS  drc          3 of 3 items passed, 2109 s
    figures: power_mw=51.634 setup_slack_ns=0 hold_slack_ns=0.047882 die_area_um2=5.1684e+06 cell_area_um2=7.5112e+05
    SIGNOFF PASS dap_projector_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``dap_projector_quad``::

    PASS  slack        42 of 42 items passed, 382 s
    PASS  lvs          11 of 11 items passed, 966 s
    PASS  power        4 of 4 items passed, 1126 s
    PASS  ir           2 of 2 items passed, 1301 s
    PASS  drc          3 of 3 items passed, 2181 s
    figures: power_mw=48.491 setup_slack_ns=0 hold_slack_ns=0.041642 die_area_um2=5.1684e+06 cell_area_um2=7.9574e+05
    SIGNOFF PASS dap_projector_quad: 30 passed; not applicable: rebuilt, levels, faults, record

``dap_projector_quad_130``::

    PASS  slack        42 of 42 items passed, 436 s
    PASS  power        4 of 4 items passed, 723 s
    PASS  lvs          11 of 11 items passed, 1047 s
    PASS  ir           2 of 2 items passed, 1178 s
    PASS  drc          3 of 3 items passed, 2185 s
    figures: power_mw=53.419 setup_slack_ns=0 hold_slack_ns=0.041642 die_area_um2=5.1684e+06 cell_area_um2=7.9574e+05
    SIGNOFF PASS dap_projector_quad_130: 30 passed; not applicable: rebuilt, levels, faults, record

``dap_projector_e12``::

    PASS  slack        42 of 42 items passed, 364 s
    PASS  lvs          11 of 11 items passed, 773 s
    PASS  power        4 of 4 items passed, 801 s
    PASS  ir           2 of 2 items passed, 1010 s
    PASS  drc          3 of 3 items passed, 1856 s
    figures: power_mw=42.5 setup_slack_ns=0 hold_slack_ns=0.050785 die_area_um2=4.2889e+06 cell_area_um2=6.7713e+05
    SIGNOFF PASS dap_projector_e12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``dap_projector_e12_130``::

    PASS  slack        42 of 42 items passed, 410 s
    PASS  lvs          11 of 11 items passed, 840 s
    PASS  power        4 of 4 items passed, 899 s
    PASS  ir           2 of 2 items passed, 1084 s
    PASS  drc          3 of 3 items passed, 1911 s
    figures: power_mw=46.82 setup_slack_ns=0 hold_slack_ns=0.050785 die_area_um2=4.2889e+06 cell_area_um2=6.7713e+05
    SIGNOFF PASS dap_projector_e12_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
