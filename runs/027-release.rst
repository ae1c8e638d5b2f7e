Release 1.7
===========

Release 1.7 adds the derivative of 12 elements (run record 026) and builds release 1.6's four configurations again beside it, unchanged.

Whole run, commit 6be7b47
-------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 6be7b47 beside the locked limits built the three layouts, ran every project check on the three of them and then the six sign-off runs side by side with three threads each, and took 103 minutes. Every project check passed:

================================================ ==========================================================
Check                                            Result
================================================ ==========================================================
Four-state reset check, source, synthesized,     pass on both revisions and the derivative, broken copies
placed and final netlists                        fail
Scan shift, placed and final netlists            pass, eight chains each, broken copies fail
Floorplan check                                  pass on all three; the derivative's five damaged copies
                                                 fail on their items
Equivalence, placed netlist with the source      EQUIVALENT, all three
Equivalence, routed netlist with the placed one  EQUIVALENT, all three
``quad`` against the base floorplan              equal; a copy with one pin moved fails
Port reset (``make port-reset``) and its fault   every figure met on all three; the fault run fails on the
run                                              ready outputs, as it must
Clock agreement                                  pass, 34 ps apart at most (``clk_bus``, slow)
Clock plan (``make clock-plan``) and             every macro and port register within the plan on all
``make clock-plan-fault``                        three; damaged inputs fail
Unknown-value reset test, four runs, source and  RESET-X PASS on all three; release 1.4's source fails
final netlists                                   ready_p3 alone in both revisions; saved inputs equal; the
                                                 test's faults fail on their checks, also on the derivative
Hold cells, setup paths, reset paths by class    written for the derivative
================================================ ==========================================================

Five sign-off runs ended in ``SIGNOFF PASS``. The log of the sixth, ``dap_projector_quad`` at 118 MHz, ends after its slack check with no verdict, and the kernel's log shows a Python process of 5.2 GB stopped for want of memory at that time, with six runs side by side on the machine's 47 GB::

    PASS  slack        42 of 42 items passed, 1111 s
    Out of memory: Killed process 9836 (python3) total-vm:9931496kB, anon-rss:5162744kB

``make signoff`` thus ended with exit 2. That run was repeated in the same checkout at the same commit, with ``--record`` and eight threads, beside three of the release runs below, and passed in 37 minutes. ``make signoff`` now runs the six in two waves of three (commit 7e36d20); that form was checked with a stand-in for the sign-off command, and not in a whole run.

The six verdicts and figures, the quad 118 MHz one from the repeated run:

=============================== ============= ========== ========= ========== ============= =======================
Configuration                   Verdict       Setup (ns) Hold (ns) Power (mW) Coverage (%)  Mutants, all and control
=============================== ============= ========== ========= ========== ============= =======================
``dap_projector``               SIGNOFF PASS  0.000      +0.048    46.871     99.25, 97.80  100, 100
``dap_projector_130``           SIGNOFF PASS  0.000      +0.048    51.634     99.25, 97.80  100, 100
``dap_projector_quad``          SIGNOFF PASS  0.000      +0.042    48.491     99.27, 97.81  97, 100
``dap_projector_quad_130``      SIGNOFF PASS  0.000      +0.042    53.419     99.27, 97.81  97, 100
``dap_projector_e12``           SIGNOFF PASS  0.000      +0.050    43.027     99.25, 97.80  100, 100
``dap_projector_e12_130``       SIGNOFF PASS  0.000      +0.050    47.400     99.25, 97.80  100, 100
=============================== ============= ========== ========= ========== ============= =======================

Each setup figure is the data pin of ``u_port_reset``, which borrows and so has a slack of zero by construction. The worst register setup slack in the flow's own timing of the final layouts is +1.027 and +0.245 ns in the base (118 and 130 MHz), +0.908 and +0.126 ns in ``quad``, and +1.022 and +0.240 ns in the derivative.

Power of the derivative
-----------------------

``make e12-power-groups`` split both grades' power of the derivative, and ``make power-groups`` the base's at 118 MHz, from the run's sign-off folders. At 118 MHz, in mW, with the plan's estimate (doc/plan.rst, "Derivative of 12 elements"):

======================== ========== ========== ==========
Group                    Base       Estimate   ``e12``
======================== ========== ========== ==========
Image macros             21.199     15.899     18.700
Matrix macros            2.385      1.789      2.102
Calibration macro        0.588      0.588      0.691
Last-time macro          2.269      2.269      2.404
Lane registers           4.299      3.224      3.608
Clock tree cells         5.853      5.263      5.655
Other logic              2.657      2.389      2.804
Total                    46.871     38.616     43.027
======================== ========== ========== ==========

At 130 MHz the derivative draws 47.400 mW against the base's 51.634 mW and an estimate of 42.546 mW. Its macros draw 3.35 mW more than the estimate, each 6 to 18% more than the base's, and its workload run enables them more of the time than the base's (run record 026). The derivative thus draws 3.8 mW less than the base at 118 MHz and 4.2 mW less at 130 MHz, and 4.4 and 4.9 mW more than the estimate.

Release 1.6 built again
-----------------------

The run built release 1.6's base and ``quad`` again from the same source with the changed scripts (the layout plan, the spare plan, the trunk heights now in the plan, the floorplan check's macro count and channel rule, a log line of the tree's padding). ``make dropin-files`` compared the final DEFs and netlists with those of release 1.6's whole run (its build of commit 5ea4504, whose flow and source equal 9cd5b6d's) line by line, and a DEF with one cell moved by one site failed::

    drop-in files base_def: 923285 lines, 0 lines differ
    drop-in files base_netlist: 163354 lines, 0 lines differ
    drop-in files quad_def: 1013762 lines, 0 lines differ
    drop-in files quad_netlist: 178549 lines, 0 lines differ
    drop-in files moved_cell: 923285 lines, 2 lines differ

``make dropin-compare`` against release 1.6's views and DEFs passed, with the outline, 510 pins, 22 obstructions, 508 model pins and 990 arcs at each corner, 14 macros, the grid and 697 spare and tie lines equal in both revisions, and its damaged copies failed. ``make dropin-spares`` found the 492 spare cells and 205 tie cells of each revision in place, none taken, and ``make dropin-arcs`` found no arc changed at any corner (largest change +0.0000 ns). ``make clock-agreement`` set the chip's mean register arrival beside release 1.6's, with every difference +0.000 ns. ``runs/signoff.csv`` gained the 28 rows of the derivative's two configurations, and no row of release 1.6's four changed. The sign-off reports' figures are equal too, but for the time of the RTL simulation and one mutant figure: the 130 MHz base's mutant 30 (``running`` stuck at 0 in ``u_image_ctrl.start_take``), a survivor in release 1.6, was proved equivalent within the check's time in this run and replaced, so that run reads 100% where release 1.6 read 97%.

Release runs
------------

``signoff run --release`` was run on each of the six configurations in the same checkout after the whole run, up to three at a time with three or four threads each, and on ``dap_projector_quad`` after its repeated run::

    SIGNOFF PASS dap_projector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dap_projector_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dap_projector_quad: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dap_projector_quad_130: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dap_projector_e12: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dap_projector_e12_130: 30 passed; not applicable: frozen, rebuilt, levels, faults

Hand-off
--------

``make handoff`` took 22 minutes and wrote and read back the views of the base, ``quad`` and the derivative, each corner's timing model in a session of its own. Each read-back passed, the base's and the derivative's truncated, renamed, swapped and foreign copies failed on their items, both revisions' views agreed and a moved pin and a removed arc failed that comparison, each grade's plain constraints gave every port the block's own slacks in OpenSTA alone while the copies that source the helper or lose their reference registers failed, and the timing models met setup and hold at both grades in the model top of each, which failed hold on the link inputs when clocked at the clock port. ``make integration-figures`` wrote ``doc/integration_figures.rst``, whose figures equal release 1.6's, and ``doc/integration_figures_e12.rst``. The derivative's mean register arrival is 2.757, 1.734 and 1.155 ns for ``clk_core`` and 2.729, 1.753 and 1.199 ns for ``clk_bus`` at the slow, typical and fast corners.

Trial change
------------

``make eco-trial`` made the trial change ``flush_gate`` on all three layouts of the run in 7 minutes, with the results of run records 025 and 026 to the last digit: one multiplexer taken in each (clusters 19, 18 and 28), longest new nets of 119.7, 102.3 and 286.4 um, the layers below Metal1 equal, each changed netlist equivalent to its patched source, 0 DRC and antenna violations, and changed paths at +0.617, +2.021 and +0.769 ns of setup at 130 MHz and +0.210, +0.218 and +0.449 ns of hold. On the derivative the stage's equivalence sub-make stamped the layout's pin stage with the base's pin file, because the derivative's settings were set in the include after the stage rules had been read, and ran that stage again. It wrote the same DEF, byte for byte, and no later stage ran, so the layout was not changed. The sub-make now takes those settings on its command line (commit 956d99e), and a run of the change's equivalence target on the derivative then ran no layout stage.

Release commit and CI
---------------------

The release commit differs from 6be7b47 in documents, the layout picture of the derivative, ``runs/signoff.csv``, which the whole run wrote, the integration figures, which ``make integration-figures`` wrote from that run, the Makefile, which now runs the six sign-off runs in two waves of three (commit 7e36d20), and ``flow/metal_eco.mk`` (commit 956d99e). CI (``make test``), which now runs the derivative's lock, design and bench checks, passed with an empty HOME in a clean checkout of commit 7e36d20 in 706 s. That tree differs from the release commit in documents and in ``flow/metal_eco.mk``, which ``make test`` does not use.

Excerpts of the sign-off reports
--------------------------------

Lines of each whole-run sign-off log (``build/signoff/NAME.log``), with the figures line cut to five of its figures:

``dap_projector``::

    PASS  slack        42 of 42 items passed, 896 s
    PASS  power        4 of 4 items passed, 1082 s
    PASS  ir           2 of 2 items passed, 1913 s
    PASS  lvs          11 of 11 items passed, 2037 s
    PASS  drc          3 of 3 items passed, 3243 s
    figures: power_mw=46.871 setup_slack_ns=0 hold_slack_ns=0.047882 die_area_um2=5.1684e+06 cell_area_um2=7.5112e+05
    SIGNOFF PASS dap_projector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``dap_projector_130``::

    PASS  slack        42 of 42 items passed, 772 s
    PASS  lvs          11 of 11 items passed, 1278 s
    PASS  power        4 of 4 items passed, 1593 s
    PASS  ir           2 of 2 items passed, 2769 s
    PASS  drc          3 of 3 items passed, 3219 s
    figures: power_mw=51.634 setup_slack_ns=0 hold_slack_ns=0.047882 die_area_um2=5.1684e+06 cell_area_um2=7.5112e+05
    SIGNOFF PASS dap_projector_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``dap_projector_quad``, the repeated run::

    PASS  slack        42 of 42 items passed, 256 s
    PASS  power        4 of 4 items passed, 785 s
    PASS  ir           2 of 2 items passed, 974 s
    PASS  lvs          11 of 11 items passed, 1088 s
    PASS  drc          3 of 3 items passed, 2065 s
    figures: power_mw=48.491 setup_slack_ns=0 hold_slack_ns=0.041642 die_area_um2=5.1684e+06 cell_area_um2=7.9574e+05
    SIGNOFF PASS dap_projector_quad: 30 passed; not applicable: rebuilt, levels, faults, record

``dap_projector_quad_130``::

    PASS  slack        42 of 42 items passed, 1037 s
    PASS  lvs          11 of 11 items passed, 1323 s
    PASS  power        4 of 4 items passed, 2396 s
    PASS  drc          3 of 3 items passed, 3282 s
    PASS  ir           2 of 2 items passed, 3309 s
    figures: power_mw=53.419 setup_slack_ns=0 hold_slack_ns=0.041642 die_area_um2=5.1684e+06 cell_area_um2=7.9574e+05
    SIGNOFF PASS dap_projector_quad_130: 30 passed; not applicable: rebuilt, levels, faults, record

``dap_projector_e12``::

    PASS  power        4 of 4 items passed, 817 s
    PASS  slack        42 of 42 items passed, 1857 s
    PASS  lvs          11 of 11 items passed, 2027 s
    PASS  ir           2 of 2 items passed, 2509 s
    PASS  drc          3 of 3 items passed, 2907 s
    figures: power_mw=43.027 setup_slack_ns=0 hold_slack_ns=0.050074 die_area_um2=4.2889e+06 cell_area_um2=6.7163e+05
    SIGNOFF PASS dap_projector_e12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``dap_projector_e12_130``::

    PASS  lvs          11 of 11 items passed, 1066 s
    PASS  slack        42 of 42 items passed, 1122 s
    PASS  power        4 of 4 items passed, 2298 s
    PASS  ir           2 of 2 items passed, 2820 s
    PASS  drc          3 of 3 items passed, 2915 s
    figures: power_mw=47.4 setup_slack_ns=0 hold_slack_ns=0.050074 die_area_um2=4.2889e+06 cell_area_um2=6.7163e+05
    SIGNOFF PASS dap_projector_e12_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
