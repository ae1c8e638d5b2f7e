Power recovery of both revisions
================================

Release 1.0 drew 58.2 mW in the base and 59.5 mW in ``quad``, on sign-off's power check (typical corner, functional mode, activity of the bench's ``test=workload`` run on the final netlist). The specification now asks for 10% less, 52.4 and 53.5 mW, with the same outline, pins, macro places, grid and function at the ports and registers. Each change below was judged by sign-off's power check alone (``--only power``, with an output folder of its own) on a trial layout of the base built from the working tree, and by the flow's timing at placement and after the tree. ``flow/power_groups.py`` splits each run's per-instance power by group.

Where the power went
--------------------

Release 1.0's base, by group (``make power-groups`` on the release layout, sign-off folder of a ``--only power`` run of it):

================================= ========= ========== ===========
Group                             Instances Power (mW) Mean (uW)
================================= ========= ========== ===========
image SRAM                        8         21.355     2669.403
matrix SRAM                       4         2.421      605.374
calibration SRAM                  1         0.596      596.418
last-time SRAM                    1         2.269      2269.392
registers, gated                  4,936     3.525      0.714
registers, ungated                2,839     14.751     5.196
clock tree cells                  1,841     8.150      4.427
clock gates                       62        0.179      2.882
hold delay cells                  1,661     0.299      0.180
port buffers                      343       0.544      1.586
repair buffers                    6,806     1.349      0.198
other logic, tie and filler cells 80,985    2.785      0.034
total                             99,487    58.226     0.585
================================= ========= ========== ===========

A register that the clock reaches on every cycle draws about 5 uW, a gated one under 1 uW, and the clock tree below a gate stops with it. The SRAM Liberty charges clock power only while ``A_MEN`` is high, so SRAM power is access energy (69 pJ a read and 80 pJ a write of a 64-bit macro at the typical corner): only fewer accesses lower it.

Clock gates
-----------

Every register group that holds its value on most cycles now has a gate through the ``clock_gate`` wrapper, one unit a commit. The enable is the group's own load condition, or the load of its sources at the edge before: an SRAM output register loads on the edge after a read, because the kit's model changes ``A_DOUT`` only at a read edge, and a pipeline stage one edge after the stage that feeds it. A register that loads ``valid ? data : 0`` loads while valid and in the cycle after. No register's value changes. For the merge, calibration and matrix units this was compared register by register against release 1.0's source in a scratch simulation of every bench run, which is not kept in the project, and the whole change was worked through by cases (design review). The bench, equivalence, four-state, scan shift, coverage and mutant checks passed on the source of each group of units (merge, calibration and matrix fetch; image lanes and controller; register block, slave, drain and links), and ``make test`` on the source of each group. About 2,600 flops were gated behind 44 new gates.

The bench's reset run with a random start failed on the first gated register block: the reset synchronizer has no reset of its own, so in simulation the synchronized reset can be low from time zero with no falling edge, and a register whose gate stays closed never runs its reset branch. Enables in front of registers with a reset therefore hold the gate open while the reset is asserted, or come from flops that the reset sets.

SRAM accesses
-------------

An event or drain slot that the lane forwards to (the slot ahead wrote the same row) no longer reads the image macros, since the lane takes the forwarded sum. The workload run reads each image macro 9,676 times instead of 9,744, a saving of 0.11 mW; ``test=burst`` drops 134 of 427 reads. The last-time table is read in every slot that does not use it, for the scrub that the interface specification requires, and matrix and calibration reads already happen only for accepted events. Nothing else was found that no result uses.

Clock tree and hold cells
-------------------------

On the release base the register arrivals of ``clk_core`` spread 0.595 ns at the slow corner, 0.179 ns at the tree stage and 0.821 ns on the global-route estimate. The tree and the repairs worked on the platform's per-length wire values, while extraction uses the rules file. The level-1 trunk, about 800 um of wire from the die's centre, routed 0.09 ns faster than estimated, and the weak ``buf_2`` and ``buf_4`` stages at levels 6 to 8, each driving 3 to 6 loads over 100 to 200 um, 0.05 to 0.10 ns slower. The inner corner of the L, whose branch feeds ``u_matrix_fetch.matrix_q`` and ``u_calib.s5_pixel`` four levels below a leaf buffer, came out latest (2.96 ns). ``quad``'s tree, with two branches and a ``buf_8`` trunk, came out late by nearly the same amount everywhere, so its spread stayed at 0.358 ns.

The release base's 1,664 hold delay cells, classed by the worst hold path through each at the fast corner, with the test inputs free as the flow repairs them:

======================= ===== ============ ============================== ============= =================================
Class                   Cells Delay, fast  Median slack without the cell  Still needed  Cause
======================= ===== ============ ============================== ============= =================================
scan shift, into SCD    805   167.1 ns     +0.179 ns                      2             tree estimate, chain order
register to register    556   111.5 ns     +0.310 ns                      1             tree estimate
port input              275   58.2 ns      +0.210 ns                      69            spread against ``-min 0.0``
port output             25    7.2 ns       -0.016 ns                      25            spread against ``-min 0.0``
into or out of an SRAM  0     n/a          n/a                            0             the SRAM tree's lead covers them
clock padding           3     0.6 ns       n/a                            n/a           not hold
======================= ===== ============ ============================== ============= =================================

Most were inserted at global routing against the estimated 0.82 ns spread and were not needed on the routed layout. The port budgets' minimum of 0 ns is the specification's and stays. Estimates now take the extraction rules, as the final extraction does. On release 1.0's RTL alone this spread the tree 0.306 ns and left 270 delay cells.

Both revisions' register trees are now padded at the root to one insertion target, a mean arrival of 2.90 ns at the slow corner and 1.27 ns at the fast one, first on estimates after the tree and again on the extracted wires in the repair after routing, and the SRAM tree to 1.1 ns ahead of them. The first try at 2.70 ns left ``quad``'s gated tree 58 ps late. The next stripped the whole padding chain in the repair and inserted a new one; the base's long port net then lost its extracted wire, and the base came out 0.1 ns later than the repair had measured (3.027 against 2.928 ns, 97 to 110 ps from ``quad``). Keeping the first delay cell of each chain fixed that (2.936 against 2.924 ns). Trials of settings on the base, each a full layout of release 1.0's RTL: ``-max_skew 0.1`` gave more buffers (2,629 tree cells) for a spread of 0.343 ns, a slew limit of 0.15 ns on the tree 0.435 ns with 1,531 cells, and a repair of the tree after routing took the SRAM lead as skew and undid it. None of these was kept.

Repairs after routing
---------------------

Sign-off found one matrix macro's ``A_WEN`` at 0.601 ns against its 0.595 ns limit. Its ``nor3_2`` driver had a slow input (1.17 ns) and no room to grow, so neither a slew margin of 5% nor of 10% moved it. The repair after routing now keeps 10% of the slew and capacitance limits in hand, runs again after the timing repairs, and puts a buffer at any macro input above 0.45 ns (2 pins of 3,848 in the base, none in ``quad``).

Power by change
---------------

Trial layouts of the base, built with 4 or 7 threads from the working tree, sign-off ``--only power``; mW.

================================================ ======= ====== ========== ====== =====
Change                                           Total   SRAMs  Registers  Clock  Other
================================================ ======= ====== ========== ====== =====
release 1.0 (9361de2)                            58.226  26.643 18.276     8.329  4.978
merge, calibration and matrix fetch gated        54.503  26.641 15.222     7.844  4.796
image lanes and image controller gated           50.768  26.626 12.247     6.967  4.927
forward read, register block, slave, drain, link 47.020  26.512 9.675      5.873  4.960
estimates, insertion target, repairs (612c8e5)   46.525  26.505 9.603      5.624  4.792
================================================ ======= ====== ========== ====== =====

Revision ``quad`` at 612c8e5 draws 47.668 mW (SRAMs 26.554, registers 10.064, clock 5.697, other 5.354) against 59.5 mW in release 1.0. On the trial layouts of 612c8e5 the register arrivals of ``clk_core`` spread 0.362 ns in the base and 0.397 ns in ``quad`` at the slow corner, the base holds 287 delay cells against 1,664 (``quad`` 353), and its clock tree cells draw 5.270 against 8.150 mW. Sign-off's timing, routing, antenna and power checks passed on both trial layouts, with setup +0.142 ns and hold +0.055 ns in the base and +0.208 and +0.054 ns in ``quad``. The whole run is record 010.

Not done
--------

The scan chains are stitched by location before the tree is built. Ordering each chain from late to early clock would remove most of the remaining shift hold cells, and was not tried. The port-input hold cells remain, since the budgets' minimum delay is the specification's. Row P1 of the design review covers the dropped reads; the cases worked for the gating are listed there too.
