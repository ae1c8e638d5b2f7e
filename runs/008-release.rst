Release 1.0
===========

Release 1.0 is commit 9361de2. In a clean checkout of it, placed beside the locked limits so that sign-off compares them, ``make signoff SIGNOFF_ARGS=--release`` rebuilt both revisions, ran the project's own checks and the whole sign-off of each under the release bars, in 25 minutes. Both revisions ended in ``SIGNOFF PASS`` with nothing open. ``make handoff`` then wrote and checked the views of both revisions in 70 s, and ``make integration-figures`` wrote doc/integration_figures.rst from the same layouts and reports. The figures equal those of the whole run of record 007 to the last digit, and the record check compared all 16 recorded figures of each revision with runs/signoff.csv.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 547 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_event=2 synth_cells=24591 ... power_mw=58.226 period_ns=8.474 setup_slack_ns=0.085405 hold_slack_ns=0.059827 ...
    SIGNOFF PASS dap_projector: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       2 of 2 items passed, 163 s
    PASS  drc          3 of 3 items passed, 662 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dap_projector_quad: 31 passed; not applicable: rebuilt, levels, faults

Not applicable: rebuilt (no committed view is listed, since views are built, not committed), levels (the block holds no hardened block), faults (no project fault is listed) and, for the base, frozen (nothing is frozen against an earlier layout).

Hand-off
--------

=============================================== ====================== ======================
Check                                           Base                   ``quad``
=============================================== ====================== ======================
Read-back of GDS, LEF, 3 Liberty, 3 SPEF, SDC   pass                   pass
Copies cut in half, and renamed                 fail on each view      not run
Abstracts and timing models of the revisions    equal (22 obstruction shapes, 510 pins)
Copy with one pin moved 10 um                   fails on the pin shape
Timing model, setup at slow, worst interface    +0.18 ns ``pos_*``     +0.29 ns ``pos_*``
Timing model, hold at fast, worst interface     +0.11 ns ``axil_*``    +0.11 ns ``axil_*``
Same, registers clocked at the port             fails hold, -1.0 ns    fails hold, -1.0 ns
=============================================== ====================== ======================

The damaged copies are made from the base's views only. The timing models were linked alone in a small top, with the top's registers clocked at the block's mean register arrival (base 2.575 ns for ``clk_core`` and 2.511 ns for ``clk_bus`` at the slow corner, 1.072 and 1.078 ns at the fast one; ``quad`` 2.847, 2.620, 1.195 and 1.124 ns).

Open items
----------

None stands in signoff/pending. The project's list of known weaknesses is in the README.
