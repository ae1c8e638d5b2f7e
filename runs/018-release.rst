Release 1.3
===========

Release 1.3 is the commit that adds this record. Its figures come from the whole run of commit df2a705. The release commit differs from df2a705 in documents, in the ``runs/signoff.csv`` that the run wrote, in the frozen tables of the metal-only change configurations (commit c65a59e) and in the power-group script (commit 912770a), none of which the whole run calls. Each run below was made in a clean checkout placed beside the locked limits, so that sign-off compared them, with a build folder of its own.

First whole run, commit b2641d5
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` rebuilt both revisions with the spare flops on the clock trees and passed every project check and all four sign-off configurations (62 minutes), then failed the clock agreement::

    SIGNOFF PASS dap_projector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dap_projector_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dap_projector_quad: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dap_projector_quad_130: 30 passed; not applicable: rebuilt, levels, faults, record
    FAIL clk_core fast_1p32V_m40C: mean arrival 1.272 1.218 ns, apart 0.055 ns

Run record 015 gives the cause, ``quad``'s tree built one level deeper around the spare flops, and the fix, the spare flops' clocks tied. Its layouts were not released.

Whole run, commit df2a705
-------------------------

``make signoff SIGNOFF_ARGS=--record`` rebuilt both revisions, ran the project's own checks, the whole sign-off of each revision at 118 and at 130 MHz (the two grades of a layout side by side) and ``make clock-agreement``, in 58 minutes. All four configurations ended in ``SIGNOFF PASS`` and wrote their figures to ``runs/signoff.csv``::

    figures: ... power_mw=46.689 period_ns=8.474 setup_slack_ns=0.99677 hold_slack_ns=0.048307 ...
    SIGNOFF PASS dap_projector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    figures: ... power_mw=51.434 period_ns=7.692 setup_slack_ns=0.21477 hold_slack_ns=0.048307 ...
    SIGNOFF PASS dap_projector_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    figures: ... power_mw=48.528 period_ns=8.474 setup_slack_ns=0.84994 hold_slack_ns=0.04503 ...
    SIGNOFF PASS dap_projector_quad: 30 passed; not applicable: rebuilt, levels, faults, record

    figures: ... power_mw=53.46 period_ns=7.692 setup_slack_ns=0.067937 hold_slack_ns=0.04503 ...
    SIGNOFF PASS dap_projector_quad_130: 30 passed; not applicable: rebuilt, levels, faults, record

    ok clk_core fast_1p32V_m40C: mean arrival 1.244 1.262 ns, apart 0.019 ns
    ok clk_core slow_1p08V_125C: mean arrival 2.904 2.924 ns, apart 0.020 ns
    ok clk_core typ_1p20V_25C: mean arrival 1.847 1.869 ns, apart 0.022 ns

The project's own checks passed: four-state reset check on the source, the synthesized and the final netlist (broken copies failing), scan shift through every chain of the placed and final netlists (broken copies failing), floorplan check with the spares (base 49.5%, ``quad`` 52.7%, at most 53%), equivalence of the placed and final netlists, same floorplan for ``quad`` with the spares' places (a moved pin failing) and clock agreement (22 ps at most).

``signoff run --release`` was then run on each configuration in the same checkout, each with an output folder of its own, four side by side, and each passed with nothing open, the record check comparing 16 figures of each with the file that the run had written::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dap_projector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dap_projector_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dap_projector_quad: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dap_projector_quad_130: 31 passed; not applicable: rebuilt, levels, faults

Not applicable: rebuilt (no committed view is listed), levels (no hardened block), faults (no project fault is listed) and, for the base, frozen.

Figures
-------

=================================== ============ ============ ============ ============ ============== ==============
Figure                              Base 118 MHz Base 130 MHz quad 118 MHz quad 130 MHz Base 1.2       quad 1.2
=================================== ============ ============ ============ ============ ============== ==============
Setup, slow corner, 118 MHz (ns)    +0.997                    +0.850                    +0.871         +0.865
Setup, slow corner, 130 MHz (ns)                 +0.215                    +0.068       +0.089         +0.083
Hold, fast corner, both modes (ns)  +0.048       +0.048       +0.045       +0.045       +0.050         +0.044
Power, workload run (mW)            46.689       51.434       48.528       53.460       46.341, 51.051 48.561, 53.497
Static IR drop                      0.11%        0.12%        0.10%        0.11%        0.09%, 0.10%   0.14%, 0.16%
Placed utilization, spares included 49.5%        49.5%        52.7%        52.7%        49.0%          52.2%
Hold repair cells                   279          279          921          921          594            513
=================================== ============ ============ ============ ============ ============== ==============

The hold slack by mode and corner is the same at both grades: base +0.174 (slow), +0.092 (typical) and +0.048 ns (fast), ``quad`` +0.225, +0.112 and +0.045 ns, in both modes. Router markers, DRC and LVS faults are 0 in every run, and coverage (99.2% of lines, 98.0% of branches) and mutants (100% of all and of control) are those of release 1.2, since the source and testbench did not change.

Power by group
--------------

``make power-groups`` on each sign-off run, in mW, with release 1.2's base at 118 MHz from record 012:

================ ============ ============ ============ ============ ================
Group            Base 118 MHz Base 130 MHz quad 118 MHz quad 130 MHz Base 1.2 118 MHz
================ ============ ============ ============ ============ ================
image SRAM       21.200       23.355       21.256       23.416       21.203
other SRAMs      5.253        5.787        5.271        5.807        5.256
registers        9.752        10.745       10.357       11.407       9.737
clock tree cells 5.535        6.098        5.652        6.226        5.139
clock gates      0.352        0.388        0.363        0.400        0.357
hold delay cells 0.106        0.116        0.377        0.415        0.191
port buffers     0.674        0.743        0.411        0.453        0.611
repair buffers   1.047        1.154        1.584        1.745        1.100
other logic      2.767        3.048        3.259        3.590        2.747
spare cells      0.000        0.000        0.000        0.000
total            46.689       51.434       48.528       53.460       46.341
================ ============ ============ ============ ============ ================

The spares draw nothing on the workload, since every input is tied. The base draws 0.348 mW more than release 1.2 at 118 MHz, most of it in the clock tree (0.396 mW, 1,676 cells against 1,644), on the same sinks. The tree was built on a placement that the fixed clusters changed; why it came out larger was not traced. ``quad`` draws 0.033 mW less than release 1.2.

Hold cells by class
-------------------

``make hold-classes`` on each final layout, with the test inputs free and shift mode as hold repair saw them:

====================== ============ ============ ===========================
Class                  Base 1.3     ``quad`` 1.3 Base, ``quad`` 1.2 (record 012)
====================== ============ ============ ===========================
scan shift, into SCD   57           300
register to register   138          142
port input             69           160
port output            0            15
into or out of an SRAM 15           304
every class            279          921          594, 513
needed                 62           437
====================== ============ ============ ===========================

"Needed" counts the cells whose path would fail hold without them. No hold cell lies on a spare's net in either revision (``Spare cells, ties included: 697, with 0 hold cells on their nets``). ``quad``'s SRAM class lies on the image macros' ``A_DIN`` pins, whose hold before repair sits close to the repair's margin and moves with a few picoseconds of SRAM clock (run record 014); it costs 0.377 mW at 118 MHz, 0.213 mW more than in release 1.2, and hold still meets by 0.045 ns. A memory lead of 1.25 ns removed the class in a trial of the base (record 014), and was not tried here.

Reset paths through clear pins
------------------------------

``make reset-paths`` and ``make quad-do-reset-paths`` on the final layouts, worst setup slack at the slow corner through the clear pins of each synchronized reset's registers, at 118 and 130 MHz, and the worst hold at the fast corner, in ns:

===== ===================== ============== ============== ============== ==============
Reset Endpoint              Base 118, 130  Base hold      quad 118, 130  quad hold
===== ===================== ============== ============== ============== ==============
core  ``axil_wready``       -0.954, -1.736 +0.493 (ports) -2.131, -2.913 +0.792 (ports)
core  ``link*_ready``       -1.037, -1.819                -2.302, -3.084
core  ``drain_tvalid``      +1.680, +0.898                +1.235, +0.453
core  SRAM enables          -1.721, -2.503 +0.853 (SRAM)  -0.901, -1.683 +0.777 (SRAM)
core  any SRAM pin          -1.815, -2.597                -0.901, -1.683
core  registers not cleared -2.668, -3.450 +0.618         -2.616, -3.398 +0.836
core  registers cleared     -3.398, -4.180 +0.470         -2.581, -3.363 +0.449
core  clock gate enables    -2.959, -3.741 +0.898         -2.239, -3.021 +0.763
bus   registers not cleared -0.427, -1.209 +0.779         -1.143, -1.925 +0.924
bus   command registers     +0.743, -0.039                -0.308, -1.090
===== ===================== ============== ============== ============== ==============

Design review rows P2, P3 and P4 read these figures. The SRAM enables, ``link*_ready`` and ``drain_tvalid`` are gated by the synchronized reset on timed paths (P2), so their misses cannot reach the pins. The AXI4-Lite readies (P3) and the command registers under a bus reset (P4) are open, and the integration notes bar host accesses while either reset is asserted.

Hand-off, drop-in and clock arrival
-----------------------------------

``make handoff``, ``make hold-classes``, ``make reset-paths`` and their ``quad`` counterparts ran in the same checkout on the run's layouts and reports. The power groups were split with the script of commit 912770a, and the drop-in comparison ran after the checkout was brought to commit da2abcf; neither script changes a layout.

``make handoff`` passed on both revisions in 12 minutes: views written, read back (truncated, renamed and swapped copies failing), revisions compared (a removed arc failing), each grade's timing model checked in a small top (the unaligned case failing hold on the link inputs), and each grade's plain constraints resolved at each corner and read in OpenSTA alone with every port's slack equal to the block's own (a copy sourcing the helper and one without reference registers failing). The base at 130 MHz, slow corner::

    ok    slack      every port's setup and hold slack is equal
          event links, input      260 ports  block: setup +0.313 hold +0.177  hand-off: setup +0.313 hold +0.177
          scan position, input     21 ports  block: setup +0.179 hold +0.294  hand-off: setup +0.179 hold +0.294
    constraints compare 130_slow_1p08V_125C: PASS

``make dropin-compare DROPIN_BUILD=<release 1.2 build> DROPIN_OPTIONS="--without spares"`` compared both revisions with the views and final DEFs of the whole run of commit b6b55cd, release 1.2's, whose design files equal those of the release commit efbb7c6. The abstracts (outline, 510 pin shapes, 22 obstructions), the timing models' 508 pins and 990 arcs at each corner, and each final DEF's outline, macros, pins and grid were equal, and a copy with one arc removed failed. The first attempt compared the spares' places too, which release 1.2 does not hold, and failed on that part alone; commit da2abcf leaves them out of a comparison with an earlier release.

``make clock-agreement`` passed at 22 ps. ``make integration-figures`` gives the chip's mean register arrival: ``clk_core`` 2.914, 1.858 and 1.253 ns at the slow, typical and fast corners (release 1.2: 2.883, 1.879 and 1.294 ns), ``clk_bus`` 2.925, 1.865 and 1.262 ns (2.926, 1.871 and 1.268 ns). The largest move is 41 ps, ``clk_core`` at the fast corner.

Not run
-------

The metal-only change stage ran on a trial change of the base in a scratch build only (run record 017); no change is delivered. Sign-off's rebuilt, levels and faults checks had nothing to judge, and frozen nothing for the base.
