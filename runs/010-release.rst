Release 1.1
===========

Release 1.1 is the commit that adds this record. Its figures come from the whole run of commit 319ffc8, which it follows with documents and the ``runs/signoff.csv`` that the run wrote. Each run below was made in a clean checkout placed beside the locked limits, so that sign-off compared them, with a build folder of its own.

First whole run, commit 1cd5562
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` rebuilt both revisions and ran the project's own checks and the whole sign-off of each in 63 minutes. Both ended in ``SIGNOFF PASS`` (base 29 checks passed, ``quad`` 30), and ``signoff run --release`` on the base passed with 30 checks, lock and record included. Base 46.525 mW, setup +0.142 ns, hold +0.055 ns; ``quad`` 47.668 mW, +0.208 ns, +0.054 ns.

``make handoff`` passed, but the drop-in comparison with views built from release 1.0's commit failed::

    FAIL  pins       shapes of 510 and 510 pins, 367 differ
            pin clk_core: [('Metal4', 'RECT', (956.06, 0.0, 956.26, 0.72))] against [('Metal4', 'RECT', (925.34, 0.0, 925.54, 0.72))]
    views compare: FAIL

The base's pins were placed by the pin placer inside their edge ranges, and the placer follows the netlist, so the gated RTL moved 367 of them. Outline, obstructions and timing-model pins were equal. Both revisions now take every pin from ``flow/pins_1v0.def``, written by ``flow/pin_file.py`` from release 1.0's pin stage. A trial of the base with it gave the same outline, macros, pins and grid as release 1.0's final DEF, 46.217 mW and setup +0.265 ns, hold +0.031 ns in sign-off's timing checks, and one of ``quad`` 48.030 mW, +0.445 and +0.057 ns. This run's layouts are not released.

Whole run, commit 319ffc8
-------------------------

``make signoff SIGNOFF_ARGS=--record`` rebuilt both revisions, ran the project's own checks and the whole sign-off of each, and then ``make clock-agreement``, in 66 minutes. Both revisions ended in ``SIGNOFF PASS``, and the run wrote their figures to ``runs/signoff.csv``. ``signoff run --release`` was then run on each revision's layouts of the same checkout, with an output folder of its own, and passed with nothing open, the record check comparing 16 figures of each with the file the run had written. ``make handoff`` wrote and checked both revisions' views in 71 s, ``make dropin-compare`` compared them with release 1.0's, and ``make integration-figures`` wrote doc/integration_figures.rst from the same layouts and reports.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  power        4 of 4 items passed, 320 s
    PASS  drc          3 of 3 items passed, 1552 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_cycles_per_event=2 synth_cells=24215 ... power_mw=46.217 period_ns=8.474 setup_slack_ns=0.26464 hold_slack_ns=0.030554 ...
    SIGNOFF PASS dap_projector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       2 of 2 items passed, 266 s
    PASS  power        4 of 4 items passed, 398 s
    PASS  drc          3 of 3 items passed, 1719 s
    figures: bench_cycles_per_event=2 synth_cells=26721 ... power_mw=48.03 period_ns=8.474 setup_slack_ns=0.44512 hold_slack_ns=0.057335 ...
    SIGNOFF PASS dap_projector_quad: 30 passed; not applicable: rebuilt, levels, faults, record

    ok clk_core slow_1p08V_125C: mean arrival 2.895 2.935 ns, apart 0.040 ns
    ok clk_core fast_1p32V_m40C: mean arrival 1.259 1.231 ns, apart 0.028 ns
    ok clk_bus slow_1p08V_125C: mean arrival 2.905 2.897 ns, apart 0.007 ns

Release bars, on the same layouts::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dap_projector: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       2 of 2 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dap_projector_quad: 31 passed; not applicable: rebuilt, levels, faults

Not applicable: rebuilt (no committed view is listed), levels (no hardened block), faults (no project fault is listed) and, for the base, frozen.

=========================================== ================= ================= ================= =================
Figure                                      Base 1.1          ``quad`` 1.1      Base 1.0          ``quad`` 1.0
=========================================== ================= ================= ================= =================
Power (mW)                                  46.217            48.030            58.226            59.527
SRAMs, registers, clock, other (mW)         26.52, 9.57,      26.55, 10.13,     26.64, 18.28,     26.69, 19.02,
                                            5.48, 4.65        5.99, 5.37        8.33, 4.98        8.29, 5.52
Setup, slow corner (ns)                     +0.265            +0.445            +0.085            +0.123
Hold, fast corner (ns)                      +0.031            +0.057            +0.060            +0.064
Synthesized cells                           24,215            26,721            24,591            27,218
Placed utilization                          48.8%             51.5%             49.5%             51.8%
Static drop                                 0.10%             0.10%             0.14%             0.11%
Clock gates, hold delay cells               106, 1,020        107, 719          62, 1,664         not counted
``clk_core`` register arrival, slow (ns)    2.895             2.935             2.577             2.849
Coverage, lines and branches                99.2%, 98.0%      99.2%, 98.0%      99.5%, 99.0%      99.5%, 99.0%
Mutants, all and control                    100%, 100%        96.7%, 100%       100%, 95%         100%, 95%
rtl check, compare points on random cycles  22                65                22                64
=========================================== ================= ================= ================= =================

The power groups of the released base, by ``flow/power_groups.py``, against release 1.0's (record 009): image SRAM 21.234 mW (21.355), other SRAMs 5.284 (5.286), registers 9.574 of which gated 7,532 flops drawing 7.959 and ungated 260 drawing 1.614 (18.276, with 4,936 and 2,839), clock tree cells 5.124 (8.150), clock gates 0.354 (0.179), hold delay cells 0.289 (0.299), port buffers 0.439 (0.544), repair buffers 1.198 (1.349), other logic 2.721 (2.785). In ``quad``: SRAMs 26.546, clock tree 5.629, gates 0.359, hold cells 0.354, port buffers 0.375, repair buffers 1.374, other logic 3.267 mW.

The released base holds 1,020 hold delay cells, against 287 in the trial of record 009, which took the pin placer's pins. Release 1.0's pins bring more hold cells, and they were not classified again. Hold still meets with +0.031 ns at the fast corner.

Hand-off
--------

============================================= ========================= =========================
Check                                         Base                      ``quad``
============================================= ========================= =========================
Read-back of GDS, LEF, 3 Liberty, 3 SPEF, SDC pass                      pass
Copies cut in half, and renamed               fail on each view         not run
Abstract and timing models, base against quad equal                     equal
Copy of quad's abstract, one pin moved 10 um  n/a                       fails on the pin
Timing model, setup at slow, worst interface  +0.38 ns ``pos_pixel[2]`` +0.34 ns ``axil_arready``
Timing model, hold at fast, worst interface   +0.09 ns ``axil_bvalid``  +0.09 ns ``axil_bvalid``
Same, registers clocked at the port           fails hold, -1.17 ns      fails hold
Against release 1.0's views and final DEF     equal                     equal
============================================= ========================= =========================

Release 1.0's views were built for the comparison from a clean checkout of its commit 9361de2, with ``make layout quad-layout`` and ``make handoff-views`` for both revisions; they are not committed. For each revision the comparison found the outline, the direction, use and shapes of all 510 pins and the 22 obstruction shapes of the abstract equal, the timing models' 508 pins equal in direction, clock and arcs at all three corners, and the outline, the 14 macro places, the pins and the grid of the final DEF equal. The same scripts fail on a pin moved 10 um (``make handoff``) and on release 1.0's own revisions' clock arrivals (``flow/clock_agreement.py``, 272 ps apart).

Open items
----------

None stands in signoff/pending. The project's list of known weaknesses is in the README.

