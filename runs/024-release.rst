Release 1.6
===========

Release 1.6 is the next tapeout of all layers of both revisions, with no change of function: release 1.5's source and testbench, laid out again with the memory clock plan and the port register window (doc/plan.rst, "Clock tree"; run record 023).

Whole run, commit 5ea4504
-------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 5ea4504 beside the locked limits took 71 minutes and ended with exit 0. Its final layouts give the same clock plan, hold and timing figures as the last trial layouts of run record 023, to the last digit. Two earlier whole runs stopped: the first at sign-off's netlist reader, since a memory trunk's buffer and the net that it drives had the same name (found by a sign-off trial of both 130 MHz configurations, fixed in commit ab3be37), and the second at ``make reset-x-saved-check``, since the unknown-value reset test's saved reset paths were still release 1.5's (written again by ``make reset-x-save`` in commit 5ea4504).

================================================ ==========================================================
Check                                            Result
================================================ ==========================================================
Four-state reset check, source, synthesized,     pass, broken copies fail (166 findings)
placed and final netlists, both revisions
Scan shift, placed and final netlists            pass, eight chains each, broken copies fail
Floorplan check, both revisions                  pass
Equivalence, placed netlist with the source      EQUIVALENT, both revisions
Equivalence, routed netlist with the placed one  EQUIVALENT, both revisions
``quad`` against the base floorplan              outline, macros, pins, grid and spare lines equal; a copy
                                                 with one pin moved fails
Port reset (``make port-reset``), both           every figure met; the 3 ns bus period fails the ready
revisions, and its fault run                     outputs, as it must
Clock agreement                                  pass, 34 ps apart at most (``clk_bus``, slow)
Clock plan (``make clock-plan``), both           every macro and port register within the plan; damaged
revisions, and ``make clock-plan-fault``         inputs fail (a macro 0.2 ns later, a port register 0.3 ns
                                                 earlier, an ``A_DIN`` hold of +0.09 ns, a short list)
Unknown-value reset test, four runs, source and  RESET-X PASS on both revisions; release 1.4's source fails
final netlists of both revisions                 ready_p3 alone in both; saved inputs equal; the test's
                                                 faults fail on their checks
================================================ ==========================================================

The four sign-off runs, side by side with four threads each:

=============================== ============= ========== ========= ========== ============= =======================
Configuration                   Verdict       Setup (ns) Hold (ns) Power (mW) Coverage (%)  Mutants, all and control
=============================== ============= ========== ========= ========== ============= =======================
``dap_projector``               SIGNOFF PASS  0.000      +0.048    46.871     99.25, 97.80  100, 100
``dap_projector_130``           SIGNOFF PASS  0.000      +0.048    51.634     99.25, 97.80  97, 100
``dap_projector_quad``          SIGNOFF PASS  0.000      +0.042    48.491     99.27, 97.81  97, 100
``dap_projector_quad_130``      SIGNOFF PASS  0.000      +0.042    53.419     99.27, 97.81  97, 100
=============================== ============= ========== ========= ========== ============= =======================

Each setup figure is the data pin of ``u_port_reset``, which borrows and so has a slack of zero by construction (run record 021). The worst register setup slack, from the flow's own timing of the final layouts, is +1.027 and +0.245 ns in the base (118 and 130 MHz) and +0.908 and +0.126 ns in ``quad``; release 1.5 gave +0.842, +0.060, +0.833 and +0.051 ns. Sign-off's port skew figure is 0.188 ns in the base and 0.158 ns in ``quad`` (release 1.5: 0.359 and 0.153 ns).

The 130 MHz base drew a mutant that survived: ``running`` stuck at 0 in ``~running`` of ``u_image_ctrl.start_take``, which lets a ``START`` be taken while the scan runs. No test can find it at the ports. ``ctrl_regs`` raises ``cmd_start`` only for a write at whose edge ``st_running`` (the image controller's ``running``) was low, and only ``start_take`` sets ``running``, so ``running`` is still low in the cycle in which ``cmd_start`` is high, and the term it guards is always 1 there. ``quad``'s survivor at both grades is the known one of ``IDLE_LIMIT`` (run record 020).

Power and its groups
--------------------

``flow/power_groups.py`` stopped on the port reset latch of release 1.5, which fitted no group; latches now form a group of their own (commit 551b6c8), and the tables below split release 1.5's whole-run sign-off too. At 118 MHz, in mW:

======================== ============= ============= ============= =============
Group                    Base 1.5      Base 1.6      ``quad`` 1.5  ``quad`` 1.6
======================== ============= ============= ============= =============
Clock tree cells         5.537 (1,754) 5.853 (1,757) 6.185 (1,878) 5.908 (1,780)
Clock gates              0.358         0.356         0.366         0.370
Hold delay cells         0.376 (699)   0.064 (109)   0.153 (262)   0.100 (136)
Port buffers             0.452         0.579         0.422         0.479
Repair buffers           1.129         1.079         1.504         1.409
Other logic              2.681         2.657         3.191         3.371
Total                    46.781        46.871        48.632        48.491
======================== ============= ============= ============= =============

The base draws 0.09 mW (0.19%) more than release 1.5 and ``quad`` 0.14 mW less. The clock trees' wide upper levels and the memory trees' trunks cost the base 0.32 mW of tree and its lost hold cells gave back 0.31 mW; in ``quad`` the tree draws 0.28 mW less, because release 1.5's quad tree held 98 more buffers. The other groups move by up to 0.18 mW between the two layouts of the same source (``quad``'s other logic), which is the size of the change in either total.

Port reset and reset paths
--------------------------

``make port-reset`` on the whole run's layouts, with release 1.5's figures in brackets (run record 022):

========================================================= ====================== ======================
Figure (ns)                                               Base                   ``quad``
========================================================= ====================== ======================
Time borrowed by the latch                                1.750 (1.390)          1.100 (1.280)
Latch hold at its closing edge, fast corner               +0.229 (+0.146)        +0.058 (+0.110)
Ready outputs through the latch, setup at 118 and 130 MHz +7.027, +5.463         +7.662, +6.098
Ready outputs, hold                                       +0.403                 +0.381
Recovery of the 410 clear pins, 118 and 130 MHz           +1.280, +0.498         +1.890, +1.108
                                                          (+2.241, +1.459)       (+2.571, +1.789)
Removal of the same, fast corner                          +0.423 (+0.308)        +0.277 (+0.361)
========================================================= ====================== ======================

The latch borrows 0.36 ns more in the base, and the clear pins behind it recover with 0.96 ns less to spare at both grades; the cause was not traced further, and every figure is met. ``make reset-paths``, with the clear arcs timed (setup at the slow corner, 118 and 130 MHz): the core reset reaches an SRAM enable at +0.20 and -0.58 ns, ``link3_ready`` at -1.19 and -1.98 ns and ``drain_tvalid`` at +0.77 and -0.01 ns in the base, and +0.51 and -0.27, -1.32 and -2.10, and +0.60 and -0.19 ns in ``quad``, all behind gates that hold their outputs. The ready outputs are reached from the latch alone, at +6.39 and +4.82 ns in the base and +6.91 and +5.35 ns in ``quad``. The bus reset's late paths reach the gated registers' other inputs at -0.42 and -1.20 ns in the base and -1.38 and -2.16 ns in ``quad``, and its path to the access clock gate meets by 1.99 and 1.20 ns and by 1.26 and 0.48 ns. Design review rows P2 to P4 carry these figures.

Sensitivity of the memory clock plan
------------------------------------

``make lead-trial`` laid out the base in ``build/lead_trial`` of the working copy, from the flow of this release, with every memory tree 30 ps later at the fast corner (the table tree, padded at the slow corner, 60 ps later there); the trial is not delivered. No hold cell lies in the SRAM class, 131 hold cells in all, and every ``A_DIN`` pin held the repair's margin before repair:

============================== ========================= =========================
Macro                          Delivered base: lead,     Trial: lead, ``A_DIN``
                               ``A_DIN`` hold (ns, fast) hold (ns, fast)
============================== ========================= =========================
Image 0 and 1                  0.708, +0.361 and +0.373  0.678, +0.337 and +0.338
Image 2 and 3                  0.700, +0.381 and +0.373  0.671, +0.335 and +0.317
Image 4 and 5                  0.704, +0.372 and +0.408  0.674, +0.309 and +0.355
Image 6 and 7                  0.694, +0.300 and +0.319  0.669, +0.261 and +0.295
``u_last``                     0.586, +0.193             0.548, +0.175
Table macros                   0.506 to 0.541, +0.391    0.536 to 0.567, +0.366
                               and more                  and more
============================== ========================= =========================

The trial's registers came out 34 ps later at the fast corner than the delivered base's (1.308 against 1.274 ns, within the flow's tolerance), so its memory clocks are later than the delivered ones by more than their leads say. Its clock plan printed 12 figures outside the windows, the image macros' slow leads (1.33 ns against the window's 1.40) and ``u_last``'s fast lead (0.548 against 0.55) among them, where the targets sit within 30 ps of the windows' ends, as the trial intends. Its layout was classed and checked for hold, not signed off.

Release bars
------------

``signoff run --release`` in the same checkout, after the whole run:

=============================== ============= =========================================================
Configuration                   Verdict       Last line
=============================== ============= =========================================================
``dap_projector``               SIGNOFF PASS  30 passed; not applicable: frozen, rebuilt, levels, faults
``dap_projector_130``           SIGNOFF PASS  30 passed; not applicable: frozen, rebuilt, levels, faults
``dap_projector_quad``          SIGNOFF PASS  31 passed; not applicable: rebuilt, levels, faults
``dap_projector_quad_130``      SIGNOFF PASS  31 passed; not applicable: rebuilt, levels, faults
=============================== ============= =========================================================

The four ran side by side with three threads each, in about 30 minutes, and each passed the lock and record checks: every locked file has its equal copy, and every main figure lies within 2% of ``runs/signoff.csv`` as the whole run recorded it. The last lines of the whole run's four reports::

    SIGNOFF PASS dap_projector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dap_projector_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dap_projector_quad: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dap_projector_quad_130: 30 passed; not applicable: rebuilt, levels, faults, record

An excerpt of the 130 MHz base report of the whole run::

    PASS  electrical   19 of 19 items passed, 437 s
    PASS  parasitics   3 of 3 items passed, 438 s
    PASS  corners      12 of 12 items passed, 468 s
    PASS  slack        42 of 42 items passed, 468 s
    PASS  clocks       16 of 16 items passed, 733 s
    PASS  lvs          11 of 11 items passed, 991 s
    PASS  mutants      2 of 2 items passed, 2300 s
            note: survivor 30 (all): rtl/image_ctrl.sv:163: u_image_ctrl.running stuck at 0 in '~running', in the logic of u_image_ctrl.start_take
    PASS  drc          3 of 3 items passed, 2335 s

Hand-off and drop-in
--------------------

``make handoff`` wrote and checked the views of both layouts in 17 minutes, beside the release runs, with each grade's report taken from the whole run. Every read-back passed on the views, and every damaged copy failed where it must: the truncated views, the renamed block, the swapped grades, the other revision's reports, the constraints that source the sign-off tool's helper and those without reference pins, the moved pin, the removed arc and the unaligned model. The models of both grades met setup and hold against the limits' port budgets.

Against release 1.5's layouts, which the chip holds (the views and final DEFs of release 1.5's whole run, run record 022):

====================================== ===================================================================
Compared                               Both revisions
====================================== ===================================================================
Abstract                               outline, 510 pins (direction, use, shapes), 22 obstructions equal
Timing models, three corners           508 pins, 990 arcs each, equal; a copy with one arc removed fails
Final DEFs                             outline, 14 macros, 697 spare lines, 2,080 pin lines, 43,724 grid
                                       lines equal
Spare places, ``make dropin-spares``   492 spare and 205 tie cells at the same place and master; copies
                                       with no spare or a cut section fail, a moved spare is reported
Largest arc change,                    base -1.13, -0.70 and -0.47 ns at slow, typ and fast
``make dropin-arcs``                   (``link1_data[12]`` setup); ``quad`` -1.04, -0.64 and -0.43 ns
                                       (``link3_ready`` clock-to-output); largest increases +0.73 ns
                                       (base, ``drain_tdata[2]``) and +0.62 ns (``quad``,
                                       ``drain_tdata[63]``) at slow, clock-to-output at 23 fF
Chip mean register arrival,            moved by at most 21 ps (``clk_bus`` slow +0.021 ns, ``clk_core``
``make clock-agreement``               fast -0.020 ns); the revisions agree within 34 ps
====================================== ===================================================================

Not run or open
---------------

``make hold-classes``, ``make path-classes`` and ``make reset-paths`` ran in the same checkout beside the release runs; ``make lead-trial`` ran in the working copy from the flow of this release, and ``make eco-trial`` and ``make bench-random-start`` were not run on these layouts. Release 1.5's ``quad`` layout was measured by ``flow/clock_plan.tcl`` for comparison: its port registers lay from -0.073 to +0.125 ns at the slow corner and its image macros led by 0.546 to 0.567 ns at the fast one. CI (``make test``) passed with an empty HOME in a clean clone of commit ecc93fa in 742 s; the release commit differs from it in documents alone (the README, one sentence of the plan and the run records). The rest is listed in the README's status.

