Release 1.6 findings: supply drop, port reset latch and metal-only change stage
===============================================================================

Three figures of release 1.6 (run record 024) were left without a cause or a check: the base's static drop rose while ``quad``'s did not, the base's port reset latch borrowed more and its clear pins lost recovery margin while ``quad``'s latch lost hold margin, and the metal-only change stage was not run on the delivered layouts. This record traces the first two on release 1.5's and release 1.6's whole-run builds, read as they stand, and runs the stage's trial on release 1.6's layouts. Nothing here changed a layout of release 1.6.

Static drop of the base
-----------------------

The drop reported by sign-off is that of the worse rail. The supply grid is the same in both releases (the special nets of the four final DEFs are equal line for line, and every run uses the same 374 feed points), the total power moved from 46.78 to 46.87 mW at 118 MHz, and the mean drop on VDD stayed at 0.121 mV. Only the worst node moved, on both rails:

=========== ========== ===== ========================== ================================== =================================================================
Release     Revision   Rail  Worst drop (118, 130 MHz)  Worst instance                     Place
=========== ========== ===== ========================== ================================== =================================================================
1.5         base       VDD   0.072%, 0.080%             ``clkbuf_0_clk_core``              (1098.5, 97.8), end of a row beside ``u_image[2]``
1.5         base       VSS   0.093%, 0.102%             ``input9246``                      (926.9, 18.7), bottom row beside ``u_image[0]``
1.6         base       VDD   0.174%, 0.191%             ``u_merge._2647_``                 (119.0, 1066.3), east end of the link strip beside ``u_image[5]``
1.6         base       VSS   0.142%, 0.156%             ``clkbuf_1_0_0_clk_core``          (931.0, 1205.4), west end of a row beside ``u_matrix[0]``
1.6         ``quad``   VDD   0.113%, 0.124%             ``clock_delay_14819572``           (1102.6, 113.7), end of a row beside ``u_image[2]``
1.6         ``quad``   VSS   0.102%, 0.113%             ``clk_core_table_sram_root``       (942.0, 19.3), bottom row beside ``u_image[0]``
=========== ========== ===== ========================== ================================== =================================================================

Every worst node lies at the end of a Metal1 rail that stops at a macro's keep-out beyond the last via stack, 50 to 85 um from the only stack that feeds it, because the TopMetal1 strap beyond it lies over the macro. These rail ends exist in both releases. In release 1.6's base the register tree put two clock buffers on such ends. ``clkbuf_leaf_13_clk_core`` and ``clock_delay_88617740`` (``buf_8``, 43 uW together) stand on the VDD rail at y = 1,066 um in the link strip, whose stack at x = 35.28 um now carries 44.0 uA against 7.1 uA. The tree's first-level buffer ``clkbuf_1_0_0_clk_core`` (``buf_16``, 101.6 uW) fills the first sites of a row beside ``u_matrix[0]``, 62 um from its VSS stack, where release 1.5 had it in a channel row with a drop of 0.67 mV. The drop map was read from sign-off's voltage and current files of each run (``ir/VDD.voltage.csv``, ``ir/VSS.current.csv`` and the like).

The trunks of the memory trees are not the cause. Their nine ``buf_16`` repeaters (274 uW in all) drop 0.19 to 0.69 mV on VDD, and the largest drop in the column gap where they stand rose only from 0.63 to 0.69 mV. Sign-off's drop analysis was run again on copies of its own script for release 1.6's base at 118 MHz, with chosen instances set to no power; the runs with nothing changed gave sign-off's voltage files exactly.

=========== ================================================================ =================================
Rail        Instances without power                                          Worst drop
=========== ================================================================ =================================
VDD         none                                                             2.085 mV (0.174%)
VDD         the two clock buffers in the link strip                          0.948 mV (0.079%)
VDD         the nine trunk repeaters                                         2.085 mV, unchanged
VSS         none                                                             1.704 mV (0.142%)
VSS         ``clkbuf_1_0_0_clk_core``                                        1.331 mV (0.111%)
VSS         the nine trunk repeaters                                         1.704 mV, unchanged
=========== ================================================================ =================================

Without those three buffers the base reads 0.111%, as ``quad`` does. The rise is thus the place of three clock buffers on rail ends, not the grid and not the trunks, and it lies far inside the 3% limit (2.1 mV against 36 mV). The grid and the trunks were left as they are, since the cause does not call for them, and release 1.6's layouts must stay as delivered. A grid with stacks at those rail ends, or a placement rule that keeps clock buffers off them, would each need a new layout and was not tried. The derivative is built with the same grid, and its drop is given in run record 026.

Port reset latch
----------------

Both releases were timed again on their final databases with the flow's timer and extraction, one layout and one corner a session, as ``flow/port_reset.tcl`` times them, with full clock paths at the latch's ``D`` pin and at the worst clear pins; the sessions gave the 32 figures of the port reset records that they cover. The placed layouts of the two releases are equal up to detailed placement in both revisions, so every difference arises in the tree stage or later.

In the base the latch borrows 0.367 ns more at the slow corner, because the tree stage's setup repair, which saw the latch as its worst hold end on estimated wires (-0.099 ns), put a ``dlygate4sd3_1`` on ``D`` where release 1.5 had a ``dlygate4sd1_1``. The new cell is 0.370 ns slower. The launching flop, its clock and the test-mode multiplexer move the borrow by less than 0.02 ns.

===================================================== ======= ======= ============
Slow corner, reset asserting (ns)                     1.5     1.6     Borrow
===================================================== ======= ======= ============
Launch clock at ``u_reset_core.stage2``, late         3.066   3.073   +0.007
Clock to output and multiplexer                       0.575   0.548   -0.027
Hold cell on ``D``                                    0.263   0.633   +0.370
Latch opening edge at ``GATE``, late                  2.767   2.750   +0.017
Time borrowed                                         1.387   1.755   +0.367
Borrow limit at 130 MHz                               7.686   7.765
===================================================== ======= ======= ============

The worst of the 410 clear pins behind the latch is ``u_regs.g_counter[3].value[13]`` in both releases. Its recovery at 130 MHz fell from +1.459 to +0.498 ns: 0.347 ns from the later arrival at ``D`` (the same hold cell) and 0.783 ns from the buffer tree behind the latch, less 0.176 ns that the capturing register's clock, behind a clock gate whose branch comes later in release 1.6, gives back. The tree stage's repair grew that buffer tree from 86 buffers after placement to 141 in 20 levels, against 94 in 15 levels in release 1.5, and the worst path now passes four of the new buffers. The whole tree moved, not one branch: the median change over the 410 pins is -1.000 ns. Why the repair grew the tree by 55 buffers this time and by 8 before was not traced.

In ``quad`` release 1.5's first repair after routing saw the latch's closing-edge hold at +0.010 ns, below its 0.05 ns margin, and put a ``dlygate4sd1_1`` (0.097 ns) on ``D``. In release 1.6 the launch clock arrives 0.036 ns later, the multiplexer was upsized to ``mux2_2`` (0.017 ns slower) and the latch's closing edge arrives 0.013 ns later, which left the end at +0.058 ns with no hold cell, above the margin, so the repair did not pad it.

========================================================= ======= ======= ============
Fast corner, reset at the closing edge (ns)               1.5     1.6     Slack
========================================================= ======= ======= ============
Launch clock at ``u_reset_core.stage2``, early            1.195   1.231   +0.036
Multiplexer                                               0.077   0.094   +0.017
Hold cell on ``D``                                        0.097   none    -0.097
Latch closing edge at ``GATE``, late                      1.366   1.378   -0.013
Hold slack                                                +0.110  +0.058  -0.053
========================================================= ======= ======= ============

The plan held no margin of its own for these paths, and now says which checks hold them (doc/plan.rst, "Clocks, resets and modes"). The time borrowed is passed to the clear pins' recovery, which sign-off and ``make port-reset`` hold at zero, and the closing-edge hold is held by the repair's margin of 0.05 ns alone. Both follow the hold cell and the reset tree that each layout's repair builds, as the two releases show. No change was made. The shift mode, the typical corner, the removal checks and ``quad``'s recovery (+1.789 to +1.108 ns at 130 MHz, on another pin) were not traced.

Metal-only change stage on release 1.6's layouts
------------------------------------------------

``make eco-trial`` was run in a checkout of release 1.6 (9cd5b6d) on that release's whole-run build, with ``LAYOUT_FROZEN=1`` so that no layout stage could run, and took 5 minutes. The trial ``flush_gate``, not delivered, passes ``cmd_flush`` to the image controller only while the bus reset is inactive, on one spare multiplexer, with the gates that release 1.5's trial used. Both revisions' layouts of release 1.6 still hold the buffers, clusters and pins that those gates name.

============================================== ============================ ============================
Check                                          Base 1.6                     ``quad`` 1.6
============================================== ============================ ============================
Spares taken                                   1 multiplexer (cluster 19)   1 multiplexer (cluster 18)
Longest new net                                119.7 um                     102.3 um
Routing after the change                       0 DRC, 0 antenna             0 DRC, 0 antenna
Layers below Metal1 against the layout         equal (10 layers)            equal (10 layers)
Changed netlist against the patched source     equivalent                   equivalent
Changed paths, setup at 130 and 118 MHz        +0.617, +1.399 ns            +2.021, +2.803 ns
Changed paths, hold                            +0.210 ns                    +0.218 ns
============================================== ============================ ============================

The worst changed path of the base is no longer the flush path itself (+2.981 ns at 130 MHz) but an access path through ``u_regs._0043_``, a net beside the multiplexer's cluster that the change routed again, at +0.617 ns. The stage thus qualifies on the layouts that the chip takes. The derivative's trial is given in run record 026, and the whole run of record 027 ran the trial again on all three layouts of release 1.7.
