Release 1.4
===========

Release 1.4 delivers the metal-only change ``reset_gates`` of run record 019 on the release 1.3 layouts of both revisions. One whole run from a clean checkout rebuilds the release 1.3 layouts and makes the change on them, and the release bars, the hand-off and the drop-in comparison follow on the same build.

Whole run, commit 8fab3c2
-------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 8fab3c2 beside the locked limits took 104 minutes and ended with exit 0. The release 1.3 layouts that it built have the same final DEFs, byte for byte, as the release 1.3 build (SHA-256 ``7dfc5981`` for the base and ``050778c5`` for ``quad``), and the changed layouts have the same DEFs as those of run record 019's figures, so the figures of that record hold for this run. Its own checks:

============================================================ =====================================================
Check                                                        Result
============================================================ =====================================================
Four-state reset check, source, netlists and final, base     pass; the copies without ``axil_bvalid``'s reset fail
Scan shift, placed and final netlists of both revisions      pass; the copies with a broken chain fail
Floorplan check, same floorplan of ``quad``                  pass; the copy with a moved pin fails
Equivalence, placed and final netlists                       EQUIVALENT
Metal-only change, base and ``quad``                         23 and 21 spares, 0 DRC, 0 antenna, EQUIVALENT with
                                                             the patched source, 10 layers below Metal1 equal
Four-state and scan shift on the changed final netlists      pass; broken copies fail
Unknown-value reset test, changed source and netlists        RESET-X PASS with row P3 left out, both revisions
Its ready_p3 check, changed source                           fails, as it must while row P3 is open
Its command check, release 1.3 source                        fails in both revisions, as it must
``make reset-x-fault``                                       every broken input fails or stops the test
Saved inputs of the test                                     equal to the changed layouts' inputs
Clock agreement, release 1.3 layouts                         pass, 22 ps apart at most (``clk_core``, typ)
Clock agreement, changed layouts                             pass, 23 ps apart at most (``clk_core``, slow, typ)
============================================================ =====================================================

``make eco-signoff`` takes ``make eco-checks`` as a prerequisite, so the change's checks ran a second time after the release configurations' sign-off and passed again. The eight sign-off runs, four side by side at a time with four threads each, 40 to 42 minutes a group:

============================== ============= ========== ========= ========== ============ ==========================
Configuration                  Verdict       Setup (ns) Hold (ns) Power (mW) Coverage (%) Mutants, all and control
============================== ============= ========== ========= ========== ============ ==========================
``dap_projector``              SIGNOFF PASS  +0.997     +0.048    46.689     99.2, 98.0   100, 100
``dap_projector_130``          SIGNOFF PASS  +0.215     +0.048    51.434     99.2, 98.0   100, 100
``dap_projector_quad``         SIGNOFF PASS  +0.850     +0.045    48.528     99.2, 98.0   100, 100
``dap_projector_quad_130``     SIGNOFF PASS  +0.068     +0.045    53.460     99.2, 98.0   100, 100
``dap_projector-eco``          SIGNOFF PASS  +0.996     +0.048    46.693     99.2, 98.0   100, 100
``dap_projector_130-eco``      SIGNOFF PASS  +0.214     +0.048    51.439     99.2, 98.0   100, 100
``dap_projector_quad-eco``     SIGNOFF PASS  +0.854     +0.046    48.538     99.3, 98.1   100, 100
``dap_projector_quad_130-eco`` SIGNOFF PASS  +0.072     +0.046    53.471     99.3, 98.1   97, 100
============================== ============= ========== ========= ========== ============ ==========================

The four release configurations give release 1.3's figures to the last digit. The changed layouts lose 1 ps of setup slack in the base and gain 4 ps in ``quad``, and draw 0.004 to 0.011 mW more. The changed configurations run the patched source with the patched testbench, twelve runs with ``test=reset_access``. In ``quad`` at 130 MHz one mutant of the draw survives, ``idle_limit != 0`` stuck at 0 in ``u_calib.idle_advance``, the enable of a clock gate that the locked testbench cannot see, as in release 1.1. The synthesized cell counts of the changed configurations (24,223 and 26,906) are those of the patched source's own synthesis, which serves the equivalence and the gate-level simulation; the layouts keep release 1.3's netlist and its spares. Excerpts of the change's reports at 130 MHz::

    signoff 1.6d: dap_projector_130-eco (block, ihp-sg13g2)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  bench        16 of 16 items passed, 338 s
    PASS  slack        42 of 42 items passed, 493 s
    PASS  frozen       11 of 11 items passed, 662 s
    PASS  coverage     3 of 3 items passed, 1652 s
    PASS  lvs          11 of 11 items passed, 1663 s
    PASS  drc          3 of 3 items passed, 2179 s
    PASS  mutants      2 of 2 items passed, 2268 s
    SIGNOFF PASS dap_projector_130-eco: 30 passed; not applicable: rebuilt, levels, faults, record

    signoff 1.6d: dap_projector_quad_130-eco (block, ihp-sg13g2)
    PASS  frozen       11 of 11 items passed, 374 s
    PASS  slack        42 of 42 items passed, 473 s
    PASS  equiv        6 of 6 items passed, 698 s
    PASS  drc          3 of 3 items passed, 2210 s
    SIGNOFF PASS dap_projector_quad_130-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The last lines of the other six runs::

    SIGNOFF PASS dap_projector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dap_projector_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dap_projector_quad: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dap_projector_quad_130: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dap_projector-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dap_projector_quad-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Spares taken
------------

================ ======================================================================= ============
Revision         Spares taken, by cell                                                   Left
================ ======================================================================= ============
Base             3 buf_4, 5 inv_1, 3 nand2, 2 nor2, 2 a21oi, 1 a22oi, 3 o21ai, 2 mux2,   469 of 492
                 2 xor2 (23)
``quad``         3 buf_4, 5 inv_1, 3 nand2, 1 nor2, 2 a21oi, 2 o21ai, 4 mux2, 1 xor2     471 of 492
                 (21)
================ ======================================================================= ============

Clock arrival
-------------

``make clock-agreement`` measured both changed layouts and both release 1.3 layouts of the run. The chip's mean register arrival in ns, the mean of the two revisions, with half their spread:

=============== ======== ============= ====== ================= ====== ======
Corner          Clock    Release 1.3   Within ``reset_gates``   Within Change
=============== ======== ============= ====== ================= ====== ======
slow_1p08V_125C clk_bus  2.925         0.006  2.925             0.007  +0.000
slow_1p08V_125C clk_core 2.914         0.010  2.917             0.011  +0.003
typ_1p20V_25C   clk_bus  1.865         0.005  1.865             0.005  +0.000
typ_1p20V_25C   clk_core 1.858         0.011  1.860             0.011  +0.002
fast_1p32V_m40C clk_bus  1.262         0.003  1.262             0.004  +0.000
fast_1p32V_m40C clk_core 1.253         0.009  1.254             0.010  +0.001
=============== ======== ============= ====== ================= ====== ======

The change touches no clock net, and sign-off's frozen check found the clock tree unchanged. The 1 to 3 ps of ``clk_core`` come from the extraction of the changed layout, whose new wires may lie beside clock wires; that was not traced further.

Release bars, hand-off and drop-in
----------------------------------

``signoff run --release`` ran on each of the eight configurations of the same build and checkout, four side by side with three threads each:

============================== ============= ======================================================
Configuration                  Verdict       Last line
============================== ============= ======================================================
``dap_projector``              SIGNOFF PASS  30 passed; not applicable: frozen, rebuilt, levels,
                                             faults
``dap_projector_130``          SIGNOFF PASS  30 passed; not applicable: frozen, rebuilt, levels,
                                             faults
``dap_projector_quad``         SIGNOFF PASS  31 passed; not applicable: rebuilt, levels, faults
``dap_projector_quad_130``     SIGNOFF PASS  31 passed; not applicable: rebuilt, levels, faults
``dap_projector-eco``          SIGNOFF PASS  31 passed; not applicable: rebuilt, levels, faults
``dap_projector_130-eco``      SIGNOFF PASS  31 passed; not applicable: rebuilt, levels, faults
``dap_projector_quad-eco``     SIGNOFF PASS  31 passed; not applicable: rebuilt, levels, faults
``dap_projector_quad_130-eco`` SIGNOFF PASS  31 passed; not applicable: rebuilt, levels, faults
============================== ============= ======================================================

The lock and record checks passed in each: every locked file has its equal copy, and every main figure lies within 2% of ``runs/signoff.csv`` as the whole run recorded it. The first four ran in 40 minutes and the four change configurations in 33 minutes.

``make handoff`` then wrote and checked the views of both changed layouts in 16 minutes, beside the first four release runs, with each view's sign-off report taken from the change's runs above. Every read-back passed on the views: the abstract, each grade's plain constraints at each corner (every port's setup and hold slack in OpenSTA alone equal to the block's own), each corner's timing model and parasitics on the final netlist, and the GDS. Every damaged copy failed where it must: the truncated views, the renamed block, the swapped grades, the other revision's reports, the constraints that source the sign-off tool's helper and those without reference pins, the moved pin, the removed arc and the unaligned model. The models of both grades met setup and hold against the limits' port budgets.

``make dropin-compare DROPIN_BUILD=<release 1.3 build>``, against the views and final DEFs of the whole run of run record 018 (commit df2a705, whose design files equal release 1.3's), passed for both revisions:

================================== ========================================================
Compared                           Both revisions
================================== ========================================================
Abstract                           outline, 510 pins (direction, use and shapes), 22
                                   obstruction shapes equal
Timing models, each corner         508 pins and 990 arcs equal
Final DEF                          outline, 14 macros, 2,080 pin lines, 43,724 grid lines and
                                   697 spare and tie cell places equal
Spares taken                       23 (base) and 21 (``quad``), exactly those that the change
                                   reports
================================== ========================================================

A copy of the base's changed DEF with one spare moved by one site failed on the spares, and a list of the spares taken with one free spare added failed on the spares taken. ``make integration-figures`` renewed the measured tables of the integration notes from the changed layouts and their sign-off runs.

CI
--

``.ci/run`` (``make test``) passed with an empty HOME in a clean checkout of commit 8fab3c2 in 595 s. It now also runs the lock, design and bench checks of the change's 118 MHz configuration of both revisions, twelve bench runs each with ``test=reset_access``, and the unknown-value reset test on the changed source of both revisions from the saved inputs, with its ready_p3 check seen to fail.

Not run or open
---------------

Metal density is not checked on the changed layouts, as on every layout before, and no second timer was run on them. Row P3 stays open (run record 019).
