Spare cells
===========

Release 1.3 adds 492 spare cells to both revisions, in 41 clusters of 12 cells with five tie cells each, at the same places in both. The cluster mix, pitch and reach rule are derived in the plan (section "Spare cells"). Stage ``6_1_spares`` (``flow/spares.tcl``, with the rule in ``flow/spare_plan.tcl``) places them and fixes them before global placement. These runs brought the stage up in the working tree, with ``make layout`` and ``make quad-layout`` at 130 MHz.

First rule
----------

The first rule placed 40 clusters along the west and east strips, the lanes and the channels, and none in the room beside ``u_last``. The floorplan check failed on the placed base design::

    FAIL  spare-reach  registers beyond 250.0 um of a cluster: g_link[k] 273.7 um

The farthest registers were the timestamp entries of ``g_link[3]``'s FIFO, at about (475, 2485) um, which the placer puts in the west fence's room beside ``u_last``, 284 um from the nearest cluster. A cluster in the middle of that room (cluster 8, its cells in two rows from 290, 2389 um) brought every unit within 200 um. No other area lacked one.

Parasitics of the tie nets
--------------------------

The routed base layout had 0 router markers and 0 antenna faults, and the flow's timing at 7.692 ns was +0.059 ns setup and +0.053 ns hold. Sign-off's timing checks at 130 MHz then failed on the parasitics of the spares' tie nets::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 205 of 35125 loaded nets have no or partial parasitics (unrouted or open?):
            spare_00_tie_high_0, spare_00_tie_low_0, ...
    [WARNING STA-1652] .../slow_1p08V_125C.spef line 1343951, pin spare_00_tie_low_0:47 not found.

Each tie net had the name of its tie cell. A parasitics file writes an inner node of a net as ``net:N``, and the reader took ``spare_00_tie_low_0:47`` for pin 47 of the cell of that name, so the net's network fell apart. The nets were renamed ``spare_NN_low_K`` and ``spare_NN_high_K``.

The flow's own checks of parasitic coverage also counted the 492 open spare outputs as drivers without parasitics, since an open output has no net. Their parser now lists the drivers that the report names and counts open spare outputs apart, and it fails on a line that it does not understand.

Result
------

After the rename, sign-off's timing checks (``--only timing``) passed on the base layout at both grades, and the project's four-state, scan shift and equivalence checks of the final netlist passed:

============================== ============== ============== ==============
Base, sign-off timing          Setup 118 MHz  Setup 130 MHz  Hold
============================== ============== ============== ==============
Release 1.2                    +0.871 ns      +0.089 ns      +0.050 ns
With spares                    +0.876 ns      +0.094 ns      +0.045 ns
============================== ============== ============== ==============

The floorplan check on the placed designs:

================== ============= =============
Item               Base          ``quad``
================== ============= =============
Logic              48.9%         52.0%
Spares             0.59%         0.59%
Utilization        49.5%         52.6%
Spare cells, ties  492, 205      492, 205
Farthest register  199.5 um      201.7 um
                   (``u_image``) (``u_image_ctrl``)
================== ============= =============

``make floorplan-check-faults`` shows the check failing on a copy of the placed base with one spare moved 300 um and on one with a spare input tied from another cluster. ``flow/same_floorplan.py`` now compares the spares' places as well, and the two revisions' final layouts matched in outline, macros, spares (697 instances), pins and grid.

Clock of the spare flops
------------------------

The first whole run with spares (commit b2641d5, run record 018) put each spare flop on the register tree, ``clk_bus`` in the cluster beside the AXI4-Lite pins and ``clk_core`` elsewhere. All four configurations passed sign-off, but ``make clock-agreement`` failed::

    FAIL clk_core fast_1p32V_m40C: mean arrival 1.272 1.218 ns, apart 0.055 ns
    ok clk_core slow_1p08V_125C: mean arrival 2.909 2.952 ns, apart 0.044 ns

``quad``'s ``clk_core`` tree below its root took 2.409 ns at the slow corner and 0.991 ns at the fast one, against 2.192 and 0.968 ns in the base. It had one more buffer level, and a first-level ``buf_8`` drove 0.363 pF with a 0.298 ns slew at the slow corner, so its delay grew more from the fast to the slow corner than the base's. Cells ahead of the root grow alike in both trees, so no padding brings both revisions within 50 ps at both corners: the best compromise leaves about 54 ps at each. The base also drew 0.73 mW more than release 1.2 at 118 MHz, of which the spares took 0.206 mW and the clock tree 0.435 mW more (1,705 cells against 1,644), for 41 sinks in clusters away from the other registers.

A trial with the spare flops' clock pins tied low, everything else unchanged, gave the flow's mean arrivals after the first repair of 2.901 and 1.243 ns in the base and 2.919 and 1.261 ns in ``quad``, 18 ps apart at both corners. The spare flops' clocks are now tied, and a fix that uses one connects it to a leaf net of its clock (plan, section "Spare cells").

Not run here: the whole sign-off of either revision with the clocks tied, which the release run covers (run record 018).
