Memory clock plan and port register window
==========================================

Release 1.5's base carried 754 hold cells, 382 of them on the image macros' ``A_DIN`` pins, and its worst register setup slack at 130 MHz fell to +0.060 ns because the tree reached ``u_image_ctrl.jump_end``, which takes ``pos_pixel``, well before the mean arrival from which the 4.2 ns budget counts. This record traces both on release 1.5's layouts and on trial layouts of the working tree, and gives the runs that decided the memory clock plan and the port register window (doc/plan.rst, "Clock tree"). The source, the outline, the macro places, the pins, the grid and the spares were not changed. Every trial layout ran the stages from the tree on, eight threads for a whole layout and four for the trials that stop at global routing.

Release 1.5 measured
--------------------

``flow/clock_plan.tcl`` was written first and run on release 1.5's final base layout, one corner a session, with the flow's extraction. It lists each macro's clock arrival and every register that takes or drives a data port. ``flow/clock_plan.py`` judges the lists against the plan's windows. On release 1.5's base it fails with 158 figures outside them::

    slow: registers' mean 2.905 ns, memory lead mean 1.124 ns, least 1.098, most 1.140
    fast: registers' mean 1.267 ns, memory lead mean 0.444 ns, least 0.423, most 0.467
    u_image_ctrl (clk_core)   in      62  -0.231:-0.169*  -0.148:-0.123*
    g_link[2] (clk_core)      in      69  +0.044:+0.206   +0.019:+0.104
    g_link[0] (clk_core)      in+out   1  +0.135:+0.135*  +0.042:+0.042

The fast lead of 0.42 to 0.47 ns is below the 0.50 ns of release 1.3 (run record 014). The image controller's position registers arrive 0.23 ns early at the slow corner.

The cause is the same for both. The trees are balanced on wires estimated from placement, and some trunk nets route far longer than estimated, because they cannot cross the macro columns: the memory tree's first trunk net ran 3,367 um against a half-perimeter of 1,793 um, and a trunk net of ``quad``'s register tree carried 0.712 pF against 0.438 pF estimated. At the slow corner the register tree came out 0.15 ns later than its estimate on average once routed, so the branches whose trunks routed short, such as the one to the image controller in the column gap, end early once the root is padded back to the target.

Memory trees
------------

================================================== ================================ ========================================================
Trial                                              Outcome                          Decision
================================================== ================================ ========================================================
One tree of 14 macros, padded to a fast lead of    routed tree 0.04 to 0.14 ns      the tree's own routed delay leaves no room for the lead
0.62 ns                                            later than estimated; repair     at the fast corner
                                                   after routing missed the lead
The same with wide wires on every level            0.712 ns at the fast corner      no gain: the detour, not the width, costs the time
The same with a buffer every 300 um                within 10 ps of the estimate,    robust, but a tree balanced to ``u_cal`` and ``u_last``
                                                   latest macro 0.628 ns            gives the image macros at most about 0.62 ns of lead
Image and table trees apart, 300 um each           image tree within 25 ps; table   the image tree kept; the table tree needs another form
                                                   tree a chain of 14 buffers,
                                                   2.05 ns at the slow corner
Table tree at 600 um, from the port                0.15 ns late in ``quad``'s       a trunk of its own up the column gap
                                                   routing
Table tree from a buf_16 trunk every 420 um up     global route within 0.06 ns of   kept, for the table macros and for ``u_last``
the gap and the corridor                           the estimate
================================================== ================================ ========================================================

With two groups, image and table, the first full layouts met the image lead and emptied the SRAM class of hold cells (189 cells in all in the base). ``u_last``, whose ``A_DIN`` pins ``last_wdata_q`` drives from beside the pins, held only +0.064 ns before repair at the table lead of 0.44 ns. It became a group of its own with a fast lead of 0.58 ns. The table macros, padded first to a fast lead of 0.45 ns, came out at slow leads of 0.996 to 1.12 ns, which would cost ``quad``'s matrix read at 130 MHz (run record 022: +0.16 ns at 1.13 ns), so they are padded at the slow corner to 1.15 ns. A fresh review of the plan by cases, worked from the requirements, the plan and the Liberty views, found the image bound taken with a hold time below the Liberty's sharp-edge worst case, the table macros' slow lead left unset, and the two older subsections of the plan still on one lead of 1.1 ns; each is fixed in the plan.

Hold cells
----------

Hold was repaired on estimates after the tree and after global routing, and twice after routing. On the first three-group layouts the base's 236 hold cells held 145 buffers, of which 2 were needed at the end, and ``quad``'s 432 held 212 buffers, none needed. ``quad``'s register-to-register class held 214 cells, and 55 of its 73 needed cells sat between the image controller's odd and even stage registers, whose clock gates' branches routed apart. Hold is now repaired only after routing, which brought the totals to 155 and 91 on the last trial layouts (below).

Register tree
-------------

``quad``'s routed register tree was the hardest case. One trunk net of the root's first level routed with 63% more capacitance than estimated, and its branch, 2,185 registers, came 0.29 to 0.38 ns later than the other three two levels below the root. The links' port registers sat on it, up to +0.27 ns from the mean at the slow corner. Three fixes were tried in turn:

================================================== ============================================ ==========
Trial (``quad``)                                   Outcome                                      Kept
================================================== ============================================ ==========
Late port groups taken one buffer up the tree       one group lifted onto a trunk net 783 um     no
wherever the upper net had room                     away slowed every branch below it: 1,489
                                                    hold cells, setup -0.081 ns
The same, only where the upper net's driver stands  most late groups stayed late (+0.23 to       yes, with
within 150 um                                       +0.25 ns at the slow corner)                 the next
Branches two levels below the root brought level    leveling to the latest branch needed 0.22    yes, within
after routing                                       ns more than the root's padding can give     0.10 ns
                                                    back                                         headroom
A buffer every 300 um on the register tree          tree 3.3 to 3.8 ns deep, above the 2.90 ns   no
                                                    insertion target
A buffer every 600 um                               2.8 to 2.9 ns deep, at the target            no
Wide wires on the upper half of the levels          routed branches within 0.06 ns of each       yes
                                                    other; port registers from -0.074 to
                                                    +0.083 ns on the final layout
================================================== ============================================ ==========

With wide wires on the upper levels both revisions' routed branches lie within 0.09 ns of each other, and the repair after routing pads the few port groups that remain early. The lift is kept for a late group whose upper net's driver is near, and the leveling of branches for trees whose latest branch lies within 0.10 ns of the mean.

Last trial layouts
------------------

The flow of commit 5f70826 laid out both revisions; ``flow/clock_plan.py`` passed on both, and these figures are the flow's own timing of those layouts at 130 MHz (the whole run of record 024 rebuilds and signs them off):

=============================================== ================ ================
Figure                                          Base             ``quad``
=============================================== ================ ================
Image macros' lead, fast and slow (ns)          0.694 to 0.708,  0.698 to 0.745,
                                                1.533 to 1.560   1.597 to 1.688
``u_last``'s lead, fast and slow (ns)           0.586, 1.334     0.583, 1.346
Table macros' lead, fast and slow (ns)          0.506 to 0.541,  0.509 to 0.545,
                                                1.138 to 1.214   1.151 to 1.230
Port registers from the mean, slow (ns)         -0.069 to +0.079 -0.074 to +0.083
Port registers from the mean, fast (ns)         -0.042 to +0.023 -0.064 to +0.042
Worst ``A_DIN`` hold before repair, images      +0.300 (image 6) +0.324 (image 6)
Worst ``A_DIN`` hold before repair, all         +0.193 (u_last)  +0.222 (u_last)
Hold cells, SRAM class and all                  0, 155           0, 91
Worst register setup at 130 MHz (flow)          +0.245           +0.126
Worst hold (flow)                               +0.048           +0.051
=============================================== ================ ================

The repair after routing keeps 0.25 ns of setup in hand where it can. With 0.05 ns, the base's ``pos_pixel`` paths ended at +0.056 ns with their registers at the mean arrival, so the logic, not the clock, was short there, and the target of +0.18 ns needed the repair. ``quad``'s worst path is the same port at +0.126 ns, above release 1.5's +0.051 ns, which the repair did not lift further.

What was not checked
--------------------

- The trials stopped at global routing were judged by the global router's estimates, which read 5 to 10% slower than extraction. In the one trial that was also routed (one memory tree with wide wires), global route and extraction put the port registers from -0.257 to +0.171 ns and from -0.246 to +0.204 ns at the slow corner.
- Each flow was laid out once per revision, so how far these figures move between layouts that differ only in incidental routing was not measured beyond the trials above.
- The per-pin ``A_DIN`` slacks come from the first repair's log, on the view from which that repair starts.
