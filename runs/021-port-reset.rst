Base-layer revision: release 1.4's change in the source and the port reset
===========================================================================

Release 1.5 is the next tapeout of all layers of both revisions. The source takes release 1.4's metal-only change, design review row P3 is closed by a latch in the base layers, and the spare rule gains the nets that a late control fix needs. The figures below come from the working copy at commits d4b1311 to 886243c, whose layouts are those of the first layout runs of the new source (base final DEF ``acb84c1b``, ``quad`` ``f86e7dff``). The whole run and the release are in run record 022.

Release 1.4's change in the source
----------------------------------

``rtl/ctrl_regs.sv`` and ``rtl/dap_projector.sv`` took ``eco/metal/reset_gates.patch`` as it stands, ``tb/dap_projector_tests.svh`` took ``reset_gates_tb.patch``, and every design file took the run ``test=reset_access`` (commit a1ffe3a). The source then equalled release 1.4's patched copies of both revisions byte for byte (``diff -r`` against the copies that release 1.4's whole run built). Before any other RTL change:

=============================================== ==================== ====================
Check                                           Base                 ``quad``
=============================================== ==================== ====================
Synthesized netlist against the patched source  EQUIVALENT           EQUIVALENT
Bench, twelve runs, in the simulator            pass                 pass
Sign-off's lock, design and bench checks        pass                 not run
Unknown-value reset test, saved inputs          pass, ready_p3 fails pass, ready_p3 fails
=============================================== ==================== ====================

The make targets that made the change on spares and signed off the changed layouts left ``make signoff`` and ``make test``. The hand-off takes the release layouts by default.

The port reset
--------------

The specification was written first (doc/plan.rst, "Clocks, resets and modes"; doc/interface.rst, "Clocks and resets"). The synchronized core reset passes a latch on ``clk_bus``, ``u_port_reset`` (``sg13g2_dlhq_1``, instantiated in the RTL), open while ``clk_bus`` is high. Its output clears ``ctrl_regs`` and the slave's ready register and gates the three ready outputs. ``test_mode`` selects the synchronizer's output in its place.

The first form closed the ready outputs and left the slave as it was. The bench failed ``test=reset_core`` with four errors and ``test=reset_access`` with one, all of one kind::

    ERROR 98560.0 ns core cycle 12320: SLVERR for 0x1658 came 5 core cycles after the core reset

A transfer that completes at the bus edge at which the reset reaches the port is now taken, since the ready was offered before the reset arrived, and the slave went on to wait for the core and answered two bus edges later. The slave now answers such a transfer with SLVERR at that edge, without raising its request, and every run passes in both the simulator and sign-off's bench check. The synthesized netlist is equivalent to the source, and the four-state reset check passes.

Timing
------

Timing treats the latch as a level-sensitive endpoint and startpoint. A reset launched at a bus edge arrives while the latch is open and borrows, so the latch's own setup slack is zero by construction, and sign-off's worst setup slack of every configuration is that of the latch. The flow's report now gives latch data pins apart. ``make port-reset`` times the latch, the ready outputs through it and the recovery and removal of every clear pin behind it, and fails on a miss, on a missing check or on any clear pin other than those of ``ctrl_regs`` and the ready register. ``make port-reset-fault`` runs it with a 6 ns bus period and fails on the ready outputs, as it must.

============================================ =============== =============== =============== ===============
Figure (ns)                                  Base 118 MHz    Base 130 MHz    ``quad`` 118    ``quad`` 130
============================================ =============== =============== =============== ===============
Time borrowed by the latch                   1.390           1.390           1.280           1.280
Latch hold at its closing edge (fast)        +0.146          +0.146          +0.110          +0.110
Ready outputs through the latch, setup       +7.415          +5.851          +7.514          +5.950
Ready outputs through the latch, hold        +0.416          +0.416          +0.402          +0.402
Recovery, 410 clear pins (slow)              +2.241          +1.459          +2.571          +1.789
Removal, 410 clear pins (fast)               +0.308          +0.308          +0.361          +0.361
============================================ =============== =============== =============== ===============

With the clear arcs timed (``make reset-paths``), no core-reset path through a clear pin reaches a ready output. The ready outputs are reached from the latch alone, through their gate, at +6.67 and +5.11 ns in the base and +6.01 and +4.45 ns in ``quad`` (118 and 130 MHz). The ports that the core reset reaches ungated are ``drain_tdata`` bits, which ``drain_tvalid`` qualifies. Sign-off's slack check of the 130 MHz base passed, with recovery +1.494 ns at the slow corner and removal +0.301 ns at the fast.

Review by cases
---------------

A fresh review worked the change from the requirements, the specification and the change alone, in a scratch harness that is not part of the repository. It swept each reset, and both together, over 75 core edges around five kinds of access (a ``u_cal`` read and write, a ``START_PIXEL`` read, a ``START`` write and an ``IDLE_LIMIT`` write), at 8.474 and 7.692 ns, on both revisions: 9,000 cases in four states, 18,000 more with the clear pins 3 and 6 ns late, and 9,000 with the bus reset skewed by up to three core edges against the core reset, with no fault. Shift mode was checked in 118 cases a revision. From random register values in two states, with the kit's simulation model of the latch, it found row P9: the kit's model changes the latch output in the step of the edge that opens it, so ``ctrl_regs`` could leave reset one edge early and count once, and the slave could drop a transfer that the host completed. Silicon keeps the old value by the timed removal and hold checks at that edge. The project's simulator runs of the source now take the own model of the latch ahead of the kit's, and ``make bench-random-start`` runs ``test=reset_access`` and ``test=reset_core`` from two random starts: every run passes with the own model, and ``test=reset_access`` fails from both starts with the kit's::

    bench random start kit_latch +test=reset_access start 1: fail
    ERROR 133435.8 ns core cycle 15746: register 0x0040 after reset read 0x00000001 expected 0x00000000

The review harness was checked against four broken copies (ctrl_regs reset from a bus register, no immediate SLVERR, ctrl_regs on the synchronizer, the latch not bypassed in shift mode), each of which it caught. Timing on a layout, sign-off's gate-level simulation and scan shift through the chains were outside the review.

Unknown-value reset test
------------------------

The test takes the port reset as a third reset, runs the bench's four reset runs (``reset_access``, ``reset_core``, ``reset_bus``, ``reset_both``), so that events are in flight when the resets assert, and fills every SRAM with random data at the start. Without the fill, ``reset_core`` failed 500 sram checks at 60474.4 ns on the base final netlist of both the new source and release 1.4: rows of ``u_last`` that no run writes stay unknown in four states, and the scrub made its write mask unknown for good.

=========================================== ======================================== ========================================
Design                                      Base                                     ``quad``
=========================================== ======================================== ========================================
New source, four runs                       RESET-X PASS, ready_p3 met               RESET-X PASS, ready_p3 met
New final netlist, four runs                RESET-X PASS, ready_p3 met               RESET-X PASS, ready_p3 met
Release 1.4's source, ``reset_access``      fails ready_p3 alone (8 of 252)          fails ready_p3 alone
Release 1.4's source, two more runs         fails ready_p3 alone in ``reset_core``    not run
                                            and ``reset_both`` (6 of 312, 6 of 264)
=========================================== ======================================== ========================================

``tests/reset_x/release_1v4.patch`` takes a copy of the source back to release 1.4's. ``make reset-x-checks`` and ``make reset-x-quick`` require ready_p3 to pass on the new source and to fail alone on release 1.4's. ``make reset-x-fault`` still fails each broken source on its check (ready 29, link 116, drain 29, sram 500, command 33, response 30 failures) and stops on the empty and wrong lists.

Registers that release 1.4's runs never made unknown:

============================================ ===========================================================================
Class                                        On the new layouts
============================================ ===========================================================================
``u_merge.slot_*``                           never reached: their clock gate's enable, ``cycle[0]``, is cleared on a
                                             path that meets (+2.99 ns base, +1.45 ns ``quad``, 130 MHz), so the gate is
                                             shut at the capture edge
``u_image[k]`` ``drained`` (base)            no longer listed, its paths meet
``u_image_ctrl`` stage stamps                harmless: base ``s8_stamp``, ``s10_stamp``, ``quad`` ``s7``, ``s8``, ``s10``,
                                             ``s11`` stamps made unknown in ``reset_core`` and ``reset_both`` with no
                                             failure; ``quad`` ``s9_stamp`` never made unknown, not shown harmless
``quad`` lane sums                           harmless: made unknown in every run, with no failure
``quad`` ``weight_q``                        never reached: the weight gates' enables are cleared on paths that meet
                                             (+2.56 ns)
``u_regs`` fields late to the bus reset      never reached: their clock gate is held shut by the bus reset
============================================ ===========================================================================

Spare rule
----------

The plan derives a second rule from release 1.4's long wires (doc/plan.rst, "Spare cells"): each synchronized reset, the port reset, the access request and the decode of the control registers must load every unit that the rule names, and the cluster nearest each of their loads must lie within 180 um of a pin of the net's tree. The floorplan check holds it. On the placed designs both revisions meet it where the spares stand, so the spares and their places are unchanged: the farthest figure is 158.5 um in the base and 92.7 um in ``quad`` (``rst_core_sync_n``), and the bus reset, the port reset, the access request and the decode lie within 88.9 um of the clusters of their loads. ``make floorplan-check-faults`` fails the bus reset with no load in ``u_regs``, a decode register moved 188 um from either cluster and a missing latch on the new item, and the two spare faults on theirs.

First sign-off runs
-------------------

The whole sign-off of the 118 MHz base on these layouts passed every check but the record, whose figures it compares with release 1.4's: the setup slack, now the latch's zero, and two more endpoints under exceptions. Power was 46.781 mW (release 1.4: 46.693 mW), hold +0.048 ns, coverage and mutants 100% of both draws. The timing and logic checks of the 130 MHz base passed. The flow's final report gives the worst register setup slack at 130 MHz as +0.060 ns in the base (release 1.3's layout, which release 1.4 changed: +0.179 ns) and +0.051 ns in ``quad`` (+0.055 ns).

Metal-only trial
----------------

The trial ``flush_gate``, which is not delivered, passes ``cmd_flush`` to the image controller only while the synchronized bus reset is inactive. It needs the bus reset inside ``u_regs``, where the source now loads it. ``make eco-trial`` makes it on both revisions' layouts:

====================================================== ============================== ==============================
Check                                                  Base                           ``quad``
====================================================== ============================== ==============================
Spare taken                                            ``spare_19_mux2_1_0``          ``spare_18_mux2_1_0``
Spares left                                            491 of 492                     491 of 492
Bus reset taken from                                   ``load_slew11728``, beside     ``load_slew13041``, beside
                                                       ``u_regs``                     ``u_regs``
Longest new net (release 1.4's change)                 127.1 um (829.8 um)            102.6 um (1,121.3 um)
Routing after the change                               0 DRC, 0 antenna               0 DRC, 0 antenna
Layers below Metal1                                    equal                          equal
Changed paths, setup at 130 and 118 MHz                +2.729, +3.511 ns              +2.854, +3.636 ns
Changed paths, hold                                    +0.160 ns                      +0.092 ns
Equivalence with the patched source                    equivalent                     equivalent
====================================================== ============================== ==============================

The first trial gated ``counters_clear`` at all 233 of its loads. It routed clean and was equivalent, but ``quad`` missed by 0.443 ns at 130 MHz, because the counters' clear tree is 5.07 ns deep and the bus reset reaches ``u_regs`` 4.26 ns into the cycle, so it was set aside. Proved against the patched source directly, ``quad``'s changed netlist left 29 points of the quadratic term's product register (``u_calib.s5_quad``) undecided within the 1,200 s budget, and so did ``quad``'s unchanged routed netlist against its own source, twice at 1,200 s and once at 3,600 s. The routed repair restructures gates in that cone (the placed netlist is proved at once). Each routed netlist is therefore proved against its placed netlist, which ``make eq`` proves against the source, and a metal-only change is proved through the placed netlist with its connections made there by ``flow/eco_netlist.py``: for ``quad``'s trial the two steps took 13 s and 79 s. The stage's fault cases named two synthesized nets that the new netlists no longer hold, and they now name register nets; ``make metal-eco-faults`` refuses all four changes again.

Not run or open
---------------

The review did not time a layout or simulate with delays from one. The trial's sign-off, reset paths and simulation on its patched source were not run.
