Scan faults, their tests and the layouts of the changed source
==============================================================

This record gives the runs on the working tree that led to release 1.9: five faults of the scan's jump, flush and retirement logic in ``image_ctrl`` and ``ctrl_regs``, which every configuration shares, the testbench cases that show them, and the trial layouts of the changed source. Layouts ran on eight threads in ``build/``. Record 031 gives the whole run that built all three layouts again from a clean checkout.

Faults and fixes
----------------

A jump set its end to R+512 and a flush took its range from R when they were taken. R lags D by every drain issued and not yet at the range check, and a normal drain requested in the cycle of the update could still issue one cycle later. An event for D+512 accepted behind the drain of D was therefore in range, but the jump stopped at D+511, and the event's weights turned up in pixel D+1024 of the next window. Both now take the window from D after the cycle's issue, and a normal request registered in the cycle that takes a jump or flush is dropped, so D does not move again. The jump is judged against the same D, so its end and target agree and no pixel drains twice.

``ctrl_regs`` judged ``FLUSH`` from ``st_jump`` one cycle before ``image_ctrl`` took it, so an update in that cycle that started a jump left a write answered OKAY and a flush never taken, and an update in the next cycle was taken with the flush and left the scan in JUMP for ever. The flush is now raised first and answered one cycle later with the scan state of the cycle in which it is taken, and an update in that cycle is ignored. A ``FLUSH`` write is answered two core cycles later than before.

The retirement wait kept two records of position moves, and the second was replaced by every move, so once D reached the first record the drains waited for the latest move's 16 cycles and for every event accepted up to it. Under full link load the drains fell below one every 8 cycles, and the lead grew until updates became jumps. A backward move restarted every wait, so a position that steps back now and then stopped the drains. There are now three records. A record whose wait is over replaces the one before it, and a backward move pulls every record back to the position.

A position update during a jump could leave P far beyond the window that the jump opened, and every event at P was then dropped for range until the drains at the normal pace reached it. The jump now goes on into another, with the links closed, when the position held one cycle after the window's load is a jump away from it. The decision is taken from registers alone, because the first layouts took it from ``pos_pixel`` in the cycle of the load and missed 130 MHz by 0.394 ns on that path (``pos_valid`` into ``u_image_ctrl.jump_target``).

Tests
-----

The five tests run in one bench entry, because sign-off takes at most 12 bench runs and the list held 12. The bench takes a list of tests, resetting the block between them, and ``reset_core`` and ``reset_bus`` share an entry as well. The tests judge the block from its ports and registers. Where the case depends on a cycle that the ports do not show, the test sweeps it over every cycle of a range and judges each case.

======================= ======================================================= ==================================== ===================
Test                    Case                                                    Release 1.8, base and ``quad``       Fixed source
======================= ======================================================= ==================================== ===================
``drain_in_flight``     jump and ``FLUSH`` over 16 cycles after a step, events  ``ACCEPTED expected 0 got 1``        pass in the three
                        at the window's far end
``flush_meets_jump``    position update from 4 cycles before a ``FLUSH`` write  ``STATUS 0x0f not expected during a  pass, 10 refused and
                        to 2 after its response                                 flush``                              7 taken
``full_load``           four links valid every cycle, position 300 ahead,       2,436 drains in 20,000 cycles where  2,500 drains, lead
                        one step every 8 cycles                                 2,500 are due, lead 304 then 368     304 then 304
``position_dither``     no events, position 100 ahead, +2 and -1 in turn        0 drains in 2,400 cycles where 300   300 drains
``update_in_jump``      update to J+700 during a jump to J, 40 events at J+700  an event accepted at the end of a    40 added, none
                                                                                jump that starts another             dropped
======================= ======================================================= ==================================== ===================

At 12 elements every test but ``full_load`` fails on release 1.8's source with the same lines. ``full_load`` passes there, because six beats a pixel let the stream catch up between the gaps, and the fixed source gives 2,734 drains. Two broken copies of the fixed ``ctrl_regs``, one refusing every ``FLUSH`` and one allowing it during a jump, failed ``flush_meets_jump``. The reference model judges a jump from D, chains a second jump, and lets a flush take the events accepted before it takes effect. Its own test passes, and two broken copies of it failed.

``full_load`` also prints the time from link register to image write, as ``MAX_LATENCY`` reads it:

=============== ===================== ==================== ================= ===============================
Configuration   Lone event, even      Lone event, odd      Six on one link   Four links valid every cycle
=============== ===================== ==================== ================= ===============================
Base            12                    13                   18                107
``quad``        13                    14                   19                108
12 elements     12                    13                   18                113
=============== ===================== ==================== ================= ===============================

The requirement of 16 cycles holds for a lone event only. No event misses its pixel, because a pixel drains only once every event that entered a link register before the position passed it has been issued, and the miss is listed in the README.

Layouts
-------

The first layouts of the changed source ran with the jump's chain decided from ``pos_pixel``. The base's first repair after routing ended at -0.394 ns on that path, and the layouts were stopped. With the decision taken from registers, the base met 130 MHz and the two others did not.

The derivative stopped in the first repair after routing with its table tree at 1.587 ns against 1.563 ns at the slow corner. Its chain of delay cells had overshot by 21 ps, because the last cell's slew also moves the tree below the root, which the tries, judged at the root's output, do not see, and the second try then put more cells on top. A chain that overshoots every corner now comes out and is chosen again for targets lowered by the overshoot. The second chain landed at 1.542 ns, on its lowered target, and the usual second try on top of a short chain took it to 1.583 ns. The base and ``quad`` never take this branch.

``quad`` ended at -0.302 ns at 130 MHz, at ``u_merge.slot_energy_squared`` from the link FIFO counts. Its placement differed from the base's: ``calib``, larger in ``quad``, was split between the two ends of the corridor beside the table column, with 1,575 cells between 750 and 1,000 um and ``u_image_ctrl`` at the north end, and the merge's slot registers followed the south half. Global routing overflowed by 24,371 tracks on 11,471 gcell edges, four of them with no free track, against 12,966 on 6,600 in the base. A net that the first repair inserted in the west strip, 163 um between its pins, was routed 2.6 mm round the strip (0.526 pF, 0.647 ns). ``calib`` is now fenced in the corridor from the top matrix row up, where the base's placement had left most of it.

=============================================== ============== ============== ============== ==============
Figure (flow, 130 MHz layout)                   Base, free     Base, fenced   ``quad``, free ``quad``, fenced
=============================================== ============== ============== ============== ==============
Global-route overflow (tracks on gcell edges)   12,966 on      15,110 on      24,371 on      19,591 on
                                                6,600          8,990          11,471         10,531
Setup after detailed routing, before repair     not kept       -0.037 ns      -0.242 ns      -0.268 ns
Setup after the first repair                    +0.235 ns      +0.211 ns      -0.349 ns      +0.128 ns
Hold after the first repair                     +0.030 ns      +0.060 ns      +0.046 ns      +0.056 ns
=============================================== ============== ============== ============== ==============

The second round of repair after routing follows in every layout, and record 031 gives the final figures. The derivative's plan holds no fence for ``calib``. Its layout met 130 MHz with +0.101 ns and +0.045 ns after the first repair. The base, ``quad`` and the derivative then passed ``make test``, which runs the design, bench, coverage and mutant checks of the 118 MHz base (coverage 3 of 3, mutants 2 of 2).

Port register window
--------------------

The first whole run of these layouts stopped at ``make clock-plan`` (record 031), and the trial layouts then showed what the repair after routing left outside the plan's port register window:

==================================================================== ================================================================
Layout, register                                                     Cause
==================================================================== ================================================================
Base, ``g_link[0].u_link_rx.room``, +0.157 ns at the slow corner     its leaf's net above is driven 199 um away, past the lift's reach
                                                                     of 150 um
``quad``, ``u_image_ctrl.pos_moved``, +0.235 ns                      the first repair padded its group, and the chain's routed wires
                                                                     left it 0.14 ns later than the estimate the chain was chosen on
``quad``, six ``g_link[3].u_link_rx.held_data`` registers, -0.102 ns  a gated group of 64 spread about its own mean, which lay within
                                                                     the 0.05 ns that the repair leaves alone
Derivative, link registers up to +0.27 ns                           its latest branch lay 0.15 ns above the registers' mean, so no
                                                                     branch was brought level, and the lifts of its late groups were
                                                                     refused at 350 to 600 um
==================================================================== ================================================================

The lift now reaches 250 um. The second round takes out a chain that the first put ahead of a group that is now late and pads the group again, and it pads a group whose earliest register lies more than 0.08 ns early, so that this register comes 0.03 ns before the mean. A first try aimed it 0.06 ns before the mean, a shift of 39 ps, and chose no cell, because ahead of a gate the smallest cell adds about 0.08 ns. Branches are brought level while the latest lies at least 0.10 ns below the insertion target, which leaves the root's padding room: the derivative had 0.53 ns of it. A try that lifted groups more than 0.10 ns late by up to 650 um left the derivative's link registers later still, because the new wires slowed the net above, and was dropped. Where a group cannot be lifted, each of its registers more than 0.10 ns late is lifted past its own leaf on the same terms, and a leaf that still drives one, then the buffer above, becomes a ``buf_16``. The derivative's link 3 group then came in, its leaf ``buf_4`` made a ``buf_16``. ``make clock-plan`` passed on the trial layouts of all three, with the port registers at -0.076 to +0.095 ns in the base, -0.075 to +0.151 ns in ``quad`` and -0.068 to +0.066 ns in the derivative at the slow corner.

Not run on these layouts: the trial metal-only change, whose gates file names nets of release 1.8's layouts and whose patch applies to release 1.8's source.
