Release 1.5
===========

Release 1.5 is the next tapeout of all layers of both revisions: the source holds release 1.4's metal-only change, design review row P3 is closed by the port reset, and the spare rule holds the nets that a late control fix needs (run record 021).

Whole run, commit 58ccd58
-------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 58ccd58 beside the locked limits took 63 minutes and ended with exit 0. Its final DEFs equal those of the working copy that run record 021 measured, byte for byte (SHA-256 ``acb84c1b`` for the base and ``f86e7dff`` for ``quad``), so the figures of that record hold for this run. Its own checks:

================================================ ==========================================================
Check                                            Result
================================================ ==========================================================
Four-state reset check, source, synthesized,     pass, broken copies fail (166 findings)
placed and final netlists, both revisions
Scan shift, placed and final netlists            pass, eight chains each, broken copies fail
Floorplan check, both revisions                  pass, spare-nets 13 control nets within 180 um
Equivalence, placed netlist with the source      EQUIVALENT, both revisions
Equivalence, routed netlist with the placed one  EQUIVALENT, both revisions
``quad`` against the base floorplan              outline, macros, pins, grid and 697 spare lines equal
Port reset (``make port-reset``), both           every figure met; the 6 ns bus period fails the ready
revisions, and its fault run                     outputs, as it must
Clock agreement                                  pass, 34 ps apart at most (``clk_core``, fast)
Unknown-value reset test, four runs, source and  RESET-X PASS (16 runs); release 1.4's source fails
final netlists of both revisions                 ready_p3 alone in both revisions; saved inputs equal;
                                                 the test's faults fail on their checks
================================================ ==========================================================

The four sign-off runs, side by side with four threads each:

=============================== ============= ========== ========= ========== ============= =======================
Configuration                   Verdict       Setup (ns) Hold (ns) Power (mW) Coverage (%)  Mutants, all and control
=============================== ============= ========== ========= ========== ============= =======================
``dap_projector``               SIGNOFF PASS  0.000      +0.048    46.781     99.25, 97.80  100, 100
``dap_projector_130``           SIGNOFF PASS  0.000      +0.048    51.536     99.25, 97.80  100, 100
``dap_projector_quad``          SIGNOFF PASS  0.000      +0.045    48.632     99.27, 97.81  97, 100
``dap_projector_quad_130``      SIGNOFF PASS  0.000      +0.045    53.574     99.27, 97.81  97, 100
=============================== ============= ========== ========= ========== ============= =======================

Each setup figure is the data pin of ``u_port_reset``, which borrows and so has a slack of zero by construction (run record 021). The worst register setup slack, from the flow's own timing of the final layouts, is +0.842 and +0.060 ns in the base (118 and 130 MHz) and +0.833 and +0.051 ns in ``quad``; release 1.4's changed layouts, timed the same way, gave +0.962, +0.180, +0.837 and +0.055 ns. The base's worst path runs from ``pos_pixel`` into ``u_image_ctrl.jump_end`` as before, and its loss of 0.12 ns comes from the clock tree, which now reaches that register 0.47 ns before the mean arrival from which the 4.2 ns input budget counts (0.26 ns in release 1.4). ``quad``'s survivor is the known one of ``IDLE_LIMIT`` (``idle_limit != 0`` stuck at 0 in ``u_calib``'s idle advance), now drawn at both grades. Sign-off's slack check of the 130 MHz base reports recovery at +1.494 ns (slow corner) and removal at +0.301 ns (fast corner), both on the clear pins behind the latch. The excerpt of the 130 MHz base report::

    PASS  structure    7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS dap_projector_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The last lines of the four reports::

    SIGNOFF PASS dap_projector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dap_projector_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dap_projector_quad: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dap_projector_quad_130: 30 passed; not applicable: rebuilt, levels, faults, record

The record check is not applicable in a run that writes ``runs/signoff.csv``, and ``quad``'s frozen check compares its pins and outline with the base's final layout.

Against release 1.4
-------------------

=============================================== ============= ============= ============= =============
Figure                                          Base 1.5      Base 1.4      ``quad`` 1.5  ``quad`` 1.4
=============================================== ============= ============= ============= =============
Power at 118 and 130 MHz (mW)                   46.78, 51.54  46.69, 51.44  48.63, 53.57  48.54, 53.47
Hold slack (ns)                                 +0.048        +0.048        +0.045        +0.046
Static IR drop at 118 and 130 MHz (%)           0.09, 0.10    0.11, 0.12    0.11, 0.12    0.10, 0.11
Standard-cell area (mm2)                        0.761         0.752         0.797         0.810
Synthesized cells                               24,121        24,325        27,100        26,843
Utilization, placed, spares included (%)        49.6          49.5          52.4          52.7
Hold repair cells (buffers, delay cells)        754 (244,     279 (162,     287 (180,     921 (228,
                                                510)          117)          107)          693)
Spare cells taken                               0 of 492      23 of 492     0 of 492      21 of 492
=============================================== ============= ============= ============= =============

Power rises by 0.09 to 0.10 mW, the latch and the reset gates built from the source. The base's hold cells rise from 279 to 754 and ``quad``'s fall from 921 to 287. ``make hold-classes`` puts 382 of the base's cells (release 1.3: 15) on the paths into the image macros' ``A_DIN`` pins, whose hold before repair sits close to the repair's margin and moves with a few picoseconds of SRAM clock (run record 014); in ``quad`` that class has none, where release 1.3 had 304. Hold still meets by 0.048 and 0.045 ns. The two revisions' mean register arrivals lie 34 ps apart (release 1.4: 23 ps), ``quad``'s ``clk_core`` at the fast corner being the later, within the 50 ps of the clock balance.

Release bars, hand-off and drop-in
----------------------------------

``signoff run --release`` on each configuration in the same checkout, with its own output folder:

=============================== ============= =========================================================
Configuration                   Verdict       Last line
=============================== ============= =========================================================
``dap_projector``               SIGNOFF PASS  30 passed; not applicable: frozen, rebuilt, levels, faults
``dap_projector_130``           SIGNOFF PASS  30 passed; not applicable: frozen, rebuilt, levels, faults
``dap_projector_quad``          SIGNOFF PASS  31 passed; not applicable: rebuilt, levels, faults
``dap_projector_quad_130``      SIGNOFF PASS  31 passed; not applicable: rebuilt, levels, faults
=============================== ============= =========================================================

The four ran side by side with three threads each, in about 40 minutes, and each passed the lock and record checks: every locked file has its equal copy, and every main figure lies within 2% of ``runs/signoff.csv`` as the whole run recorded it. ``make handoff`` wrote and checked the views of both layouts in 24 minutes, beside the release runs, with each grade's report taken from the whole run. Every read-back passed on the views, and every damaged copy failed where it must: the truncated views, the renamed block, the swapped grades, the other revision's reports, the constraints that source the sign-off tool's helper and those without reference pins, the moved pin, the removed arc and the unaligned model. The models of both grades met setup and hold against the limits' port budgets.

Against release 1.4's changed layouts, which the chip holds (the views and final DEFs of release 1.4's whole run):

====================================== ===================================================================
Compared                               Both revisions
====================================== ===================================================================
Abstract                               outline, 510 pins (direction, use, shapes), 22 obstructions equal
Timing models, three corners           508 pins, 990 arcs each, equal; a copy with one arc removed fails
Final DEFs                             outline, 14 macros, 2,080 pin lines, 43,724 grid lines equal
Spare places, ``make dropin-spares``   492 spare and 205 tie cells at the same place and master; the 23
                                       (base) and 21 (``quad``) spares that release 1.4's change took are
                                       free; copies with no spare or a cut section fail, a moved spare is
                                       reported
Largest arc change,                    base +1.71 ns at slow (``scan_out[4]``), +1.07 and +0.72 ns at typ
``make dropin-arcs``                   and fast (``clk_bus`` minimum period); ``quad`` +2.20, +1.38 and
                                       +0.93 ns (``clk_bus`` minimum period); ready outputs up to +1.30 ns
Chip mean register arrival,            moved by at most 29 ps (``clk_bus`` slow -0.029 ns, ``clk_core``
``make clock-agreement``               fast +0.029 ns); the revisions agree within 34 ps
====================================== ===================================================================

Not run or open
---------------

``make eco-trial``, ``make reset-paths``, ``make hold-classes`` and ``make bench-random-start`` ran in the working copy on the same layouts (run record 021), not in this checkout. CI (``make test``) passed with an empty HOME in a clean clone of commit e8895c0 in 729 s; the release commit differs from it in the README and the run records alone. The rest is listed in the README's status.
