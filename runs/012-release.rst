Release 1.2
===========

Release 1.2 is the commit that adds this record. Its figures come from the whole run of commit b6b55cd, which it follows with documents and the ``runs/signoff.csv`` that the run wrote. Each run below was made in a clean checkout placed beside the locked limits, so that sign-off compared them, with a build folder of its own.

First whole run, commit 0486ceb
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` built both layouts and passed the project's own checks, then stopped after 297 s: in a clean checkout ``build/signoff`` did not exist yet, and neither grade's sign-off run could open its log beside it. Commit b6b55cd makes the folder first and changes nothing else.

Whole run, commit b6b55cd
-------------------------

``make signoff SIGNOFF_ARGS=--record`` rebuilt both revisions, ran the project's own checks, the whole sign-off of each revision at 118 and at 130 MHz (the two grades of a layout side by side) and ``make clock-agreement``, in 54 minutes. All four configurations ended in ``SIGNOFF PASS`` and wrote their figures to ``runs/signoff.csv``. The layouts are byte for byte those of the last trial of record 011 (the routed DEFs were compared).

::

    PASS  slack        42 of 42 items passed, 135 s
    PASS  drc          3 of 3 items passed, 1235 s
    figures: ... power_mw=46.341 period_ns=8.474 setup_slack_ns=0.87078 hold_slack_ns=0.050162 ...
    SIGNOFF PASS dap_projector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    figures: ... power_mw=51.051 period_ns=7.692 setup_slack_ns=0.088778 hold_slack_ns=0.050162 ...
    SIGNOFF PASS dap_projector_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    figures: ... power_mw=48.561 period_ns=8.474 setup_slack_ns=0.86494 hold_slack_ns=0.044461 ...
    SIGNOFF PASS dap_projector_quad: 30 passed; not applicable: rebuilt, levels, faults, record

    figures: ... power_mw=53.497 period_ns=7.692 setup_slack_ns=0.082944 hold_slack_ns=0.044461 ...
    SIGNOFF PASS dap_projector_quad_130: 30 passed; not applicable: rebuilt, levels, faults, record

    ok clk_bus slow_1p08V_125C: mean arrival 2.940 2.912 ns, apart 0.028 ns
    ok clk_core fast_1p32V_m40C: mean arrival 1.305 1.284 ns, apart 0.020 ns
    ok clk_core slow_1p08V_125C: mean arrival 2.877 2.888 ns, apart 0.010 ns

The project's own checks passed: four-state reset check on the source, the synthesized and the final netlist (broken copies failing), scan shift through every chain of the placed and final netlists (broken copies failing), floorplan check (base 49.0%, ``quad`` 52.2%, at most 53%), equivalence of the placed and final netlists, same floorplan for ``quad`` (a moved pin failing) and clock agreement.

``signoff run --release`` was then run on each configuration in the same checkout, each with an output folder of its own, four side by side, and each passed with nothing open, the record check comparing 16 figures of each with the file the run had written::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dap_projector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dap_projector_130: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       2 of 2 items passed, 206 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dap_projector_quad: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dap_projector_quad_130: 31 passed; not applicable: rebuilt, levels, faults

``make handoff``, ``make dropin-compare`` and ``make integration-figures`` ran in the same checkout on the same layouts and reports. CI (``.ci/run``, empty HOME, clean clone) passed on commit 9ddaf74 in 472 s; that commit differs from b6b55cd only in the tools' README.

Not applicable: rebuilt (no committed view is listed), levels (no hardened block), faults (no project fault is listed) and, for the base, frozen.

Figures
-------

======================================== ============ ============ ============ ============ ======== ========
Figure                                   Base 118 MHz Base 130 MHz quad 118 MHz quad 130 MHz Base 1.1 quad 1.1
======================================== ============ ============ ============ ============ ======== ========
Setup, functional, slow corner (ns)      +0.871       +0.089       +0.865       +0.083       +0.265   +0.445
Setup, functional, typical corner (ns)   +2.081       +1.299       +2.139       +1.357
Setup, functional, fast corner (ns)      +2.748       +1.966       +2.781       +1.999
Hold, functional and shift, slow (ns)    +0.122       +0.122       +0.140       +0.140
Hold, functional and shift, typical (ns) +0.120       +0.120       +0.096       +0.096
Hold, functional and shift, fast (ns)    +0.050       +0.050       +0.044       +0.044       +0.031   +0.057
Power, typical, workload (mW)            46.341       51.051       48.561       53.497       46.217   48.030
Static drop                              0.09%        0.10%        0.14%        0.16%        0.10%    0.10%
Synthesized cells                        24,325       24,325       26,843       26,843       24,215   26,721
Hold repair cells                        594          594          513          513          3,298    2,370
======================================== ============ ============ ============ ============ ======== ========

Hold is the same at both grades, since the clock edges that a hold check compares do not move with the period. Coverage is 99.2% of lines and 98.0% of branches, and every mutant was caught in both revisions at both grades; the rtl check rests 22 compare points of the base and 65 of ``quad`` on 64 random runs of 20,000 cycles, as in release 1.1.

Path classes at 130 MHz
-----------------------

``make path-classes`` on the released layouts, with the slow-corner parasitics of each revision's 130 MHz sign-off run, lists every setup endpoint within 0.3 ns (slack in ns, by the flow's timer, whose worst reads 0.002 ns above sign-off's in both revisions). No class fails, and the image loop has no endpoint within 0.3 ns. In ``quad`` the synchronized reset's new gating paths to the SRAM enables and to ``drain_tvalid`` are among the nearest (record 011 gives the classes before the changes):

============== ========== ========== ========== ========== ===========================================================================================================
Class          Base count Base worst quad count quad worst Worst path
============== ========== ========== ========== ========== ===========================================================================================================
port           18         +0.091     41         +0.177     base: ``pos_pixel[16]`` to ``u_image_ctrl.jump_target[18]``; ``quad``: the reset's gate to ``drain_tvalid``
other          0                     16         +0.085     ``quad``: a link FIFO count to ``u_merge.slot_time[11]``
SRAM read      1          +0.204     11         +0.091     ``quad``: ``u_cal`` ``A_DOUT[36]`` to ``u_calib.cal_q[36]``
SRAM input     0                     4          +0.097     ``quad``: the reset's gate to ``u_image[6]`` ``A_WEN``
matrix address 0                     1          +0.256     ``quad``: the reset's gate to ``u_matrix[1]`` ``A_REN``
calibration    0                     3          +0.244     ``quad``: ``u_calib.s4_energy[1]`` to ``u_calib.s5_product[28]``
clock gate     1          +0.161     0                     base: ``link3_valid`` to a link's pointer gate
bus crossing   2          +0.239     0                     base: ``u_axil.access_addr[7]`` to ``u_regs.access_rdata[16]``
============== ========== ========== ========== ========== ===========================================================================================================

Power by group
--------------

``make power-groups`` on each sign-off run, in mW (release 1.1 from record 010, where ``quad``'s SRAMs were given together):

================ ================ ================ ================ ================ ================ ================
Group            Base 1.2 118 MHz Base 1.2 130 MHz quad 1.2 118 MHz quad 1.2 130 MHz Base 1.1 118 MHz quad 1.1 118 MHz
================ ================ ================ ================ ================ ================ ================
image SRAM       21.203           23.358           21.258           23.419           21.234           26.546, both
other SRAMs      5.256            5.789            5.300            5.839            5.284
registers        9.737            10.729           10.417           11.479           9.574            10.126
clock tree cells 5.139            5.662            5.753            6.338            5.124            5.629
clock gates      0.357            0.393            0.361            0.398            0.354            0.359
hold delay cells 0.191            0.211            0.164            0.181            0.289            0.354
port buffers     0.611            0.674            0.480            0.529            0.439            0.375
repair buffers   1.100            1.211            1.576            1.736            1.198            1.374
other logic      2.747            3.026            3.250            3.580            2.721            3.267
total            46.341           51.051           48.561           53.497           46.217           48.030
================ ================ ================ ================ ================ ================ ================

At 130 MHz every group draws 10.2% more than at 118 MHz, the ratio of the clocks, since the workload run does the same work in fewer ns. Against release 1.1 at 118 MHz, the base draws 0.124 mW more: the registers 0.163 mW (the chains' new order loads more wire on register outputs), the port buffers 0.172 mW (stronger drivers from the repair at 7.692 ns), less 0.098 mW of hold cells. ``quad`` draws 0.531 mW more, most of it in the clock tree (0.124 mW, trees without ``buf_2``), the registers (0.291 mW) and the repair buffers (0.202 mW). No pipeline stage was added, so no new register needed a gate.

Hold cells by class
-------------------

``make hold-classes`` on the released layouts, functional mode (cells, and those whose path would fail hold without them):

====================== ========== =========== ========== =========== ==============
Class                  Base cells Base needed quad cells quad needed Base 1.1 cells
====================== ========== =========== ========== =========== ==============
scan shift, into SCD   108        27          76         3           1,663
register to register   363        47          69         15          829
port input             121        40          94         7           184
port output            1          0           15         0           45
into or out of an SRAM 0          0           258        69          577
every class            594        114         513        94          3,298
====================== ========== =========== ========== =========== ==============

One cell in each revision has no hold path in functional mode and is counted only in the total.

Hand-off and drop-in
--------------------

``make handoff`` wrote and checked both revisions' views: one set of GDS, abstract, netlist, three Liberty models and three SPEF files for each revision, and for each grade its own constraints (``func_118.sdc``, ``func_130.sdc``) and sign-off report. The read-back passed on every part, the copies cut in half, renamed and with the two grades swapped failed on each view as they must, the base and ``quad`` views compared equal (a moved pin and a removed arc failing), and the timing models met every port budget of both grades at the slow and fast corners in a top that holds only the block:

============================= ============================= =============================
Model check, worst interface  118 MHz                       130 MHz
============================= ============================= =============================
Base, setup at slow           +0.988 ns ``pos_pixel[3]``    +0.206 ns ``pos_pixel[3]``
Base, hold at fast            +0.097 ns ``axil_bvalid``     +0.097 ns ``axil_bvalid``
``quad``, setup at slow       +0.998 ns ``drain_tvalid``    +0.216 ns ``drain_tvalid``
``quad``, hold at fast        +0.061 ns ``drain_tdata[12]`` +0.061 ns ``drain_tdata[12]``
Registers clocked at the port fail hold, as they must       fail hold, as they must
============================= ============================= =============================

``make dropin-compare DROPIN_BUILD=<release 1.1 build>`` compared each revision with views and final DEFs built from release 1.1's commit fc50bf9 (not committed). The outline, the direction, use and shapes of all 510 pins, the 22 obstruction shapes, and the timing models' 508 pins were equal, and so were the outline, the 14 macro places, the pins and the grid of each final DEF (``flow/same_floorplan.py``). The timing-model arcs were not::

    FAIL  liberty    slow_1p08V_125C arcs of 508 and 508 pins (996 and 990 arcs), 3 differ
            pin axil_arready: ['clk_core rising_edge', 'clk_core rising_edge'] only in the first, nothing only in the second
            pin axil_awready: ['clk_core rising_edge', 'clk_core rising_edge'] only in the first, nothing only in the second
            pin axil_wready: ['clk_core rising_edge', 'clk_core rising_edge'] only in the first, nothing only in the second

The same six arcs differ at each corner and in both revisions. They are the arcs of the ready gate that release 1.1 clocked with ``clk_core``, which is the path that failed at 130 MHz (record 011); the outputs keep their ``clk_bus`` arcs, and no arc was added. The comparison stays failing, and this difference is listed in the README. The mean register arrival for the chip moved by up to 49 ps from release 1.1's (``clk_core`` at the fast corner, 1.294 against 1.245 ns; slow 2.883 against 2.915 ns), and both revisions agree within 28 ps.

Not run
-------

The 130 MHz grade's scan shift is the same 25 MHz shift as at 118 MHz and was not run twice. The clock arcs through clear pins are not timed (record 011, design review row P3).
