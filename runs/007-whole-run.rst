Whole run of both revisions from a clean checkout
=================================================

``make signoff SIGNOFF_ARGS=--record`` was run at commit 8379556 in a clean checkout, with the changes of record 006 in place. It synthesized both revisions, ran both layouts from the floorplan to the merged GDS with 8 threads, ran the project's own checks and the whole sign-off of each revision on 12 cores. All of it took 44 minutes, most of it in the two DRC runs (1,117 s and about 1,000 s). Both revisions ended in ``SIGNOFF PASS``. The checkout lay outside the project's parent folder, so sign-off found no locked limits to compare there and marked its lock check not applicable; the same limits are included by both configurations and ``signoff lock`` passes in the project. The release run (record 008) repeats the whole run where the lock is compared.

Results
-------

==================================== ====================== ======================
Item                                 Base                   ``quad``
==================================== ====================== ======================
Verdict                              SIGNOFF PASS, 28       SIGNOFF PASS, 29
                                     checks                 checks
Setup slack, slow, both modes        +0.085 ns              +0.123 ns
Hold slack, fast, both modes         +0.060 ns              +0.064 ns
Synthesized cells (limit 45,000)     24,591                 27,218
Cells in the final layout            37,545                 39,663
Utilization of the placeable area,   49.5%                  51.8%
placed
Router markers, DRC and LVS faults   0, 0, 0                0, 0, 0
Static drop, worst rail              0.14% (1.7 mV)         0.11% (1.4 mV)
Power, bench workload, typical       58.2 mW                59.5 mW
Clock skew, ``clk_core`` registers   0.569 ns               0.337 ns
Coverage, lines and branches         99.5%, 99.0%           99.5%, 99.0%
Mutants, design and control          100%, 95%              100%, 95%
Die area                             5,168,427 um2          5,168,427 um2
==================================== ====================== ======================

Not applicable in both: lock (see above), rebuilt and levels (nothing of the kind is listed), faults (none listed) and record (written, not compared, by ``--record``). Frozen is not applicable for the base and passes for ``quad``, whose pins and outline are held to the base's final DEF.

Sign-off report excerpts::

    PASS  slack        42 of 42 items passed, 94 s
    PASS  drc          3 of 3 items passed, 1117 s
    figures: bench_cycles_per_event=2 synth_cells=24591 die_area_um2=5.1684e+06 ... setup_slack_ns=0.085405 hold_slack_ns=0.059827 ...
    SIGNOFF PASS dap_projector: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    PASS  frozen       2 of 2 items passed, 211 s
    PASS  lvs          11 of 11 items passed, 620 s
    figures: bench_cycles_per_event=2 synth_cells=27218 ... power_mw=59.469 period_ns=8.474 setup_slack_ns=0.12298 hold_slack_ns=0.063604 ...
    SIGNOFF PASS dap_projector_quad: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The project's own checks
------------------------

============================================= ============================= =============================
Check                                         Base                          ``quad``
============================================= ============================= =============================
Four-state reset check, source, N = 16 and 12 pass                          pass
Four-state reset check, synthesized netlist   pass                          pass
Four-state reset check, final netlist         pass                          pass
Same, damaged copies (source, synthesized,    each fails on ``axil_bvalid`` each fails on ``axil_bvalid``
final)
Scan shift through all 8 chains, placed       pass, 2,113 bits a chain      pass, 2,113 bits a chain
netlist
Same, chain 3 fed from chain 5                fails on chain 3              fails on chain 3
Floorplan check on the placed design          pass, 49.5% against 50        pass, 51.8% against 52
Equivalence, placed and final netlist         equivalent, equivalent        equivalent, equivalent
Same outline, macros, pins and grid           not applicable                pass (a moved pin fails)
============================================= ============================= =============================

Layout stages
-------------

The flow's own reports, worst slack over both clocks in ns, setup at the slow corner and hold at the fast one. Before the tree the clocks are ideal and hold is not repaired yet.

========================= ================= =================
Stage                     Base              ``quad``
========================= ================= =================
Detailed placement        -0.254 / -0.262   -0.607 / -0.266
Clock tree                +0.377 / +0.051   +0.538 / +0.051
Global route              +0.110 / +0.026   -0.450 / +0.052
Detailed route            -0.012 / +0.047   -0.766 / +0.056
Final                     +0.054 / +0.060   +0.044 / +0.063
========================= ================= =================

The global-route figure for ``quad`` is on the AXI4-Lite ready outputs, which the flow times 0.26 ns worse than sign-off (record 006); its worst path between registers read -0.05 ns there. After detailed routing the host write data into ``u_regs.host_wdata`` lost 0.7 ns in ``quad``: the net runs from the AXI4-Lite strip in the east across the south arm, and the router took a longer way than the global route. The repair after routing recovered it by resizing 19 cells.

============================================ ================= =================
Repair after routing                         Base              ``quad``
============================================ ================= =================
Setup endpoints below the margin, before     9 (-0.012 ns)     20 (-0.766 ns)
Cells resized (slew and load, setup, hold)   30, 1, 4          10, 19, 6
Buffers for slew and load                    8                 2
Hold buffers                                 109               86
Nets routed again                            278               235
============================================ ================= =================

Both revisions ended with no router marker after detailed routing, after the repair and at the final check. Global routing left 555 tracks of overflow above what the routes held on 18 gcell edges in the base, in the column gap and the west arm's channels, and the detailed router closed them. The pictures of both final layouts are ``doc/images/layout.png`` and ``doc/images/layout_quad.png``.
