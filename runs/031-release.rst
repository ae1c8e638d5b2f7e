Release 1.9
===========

Release 1.9 holds the fixes of the scan's jump, flush and retirement logic of run record 030, with their tests, and builds the base, ``quad`` and the derivative again from that source on their frozen outlines.

Whole runs that stopped
-----------------------

Four whole runs of earlier commits stopped, three at a project check before the sign-off runs and one in them, each in a clean checkout with ``build/`` empty, and were not kept:

================ ===================================== ===================================================================
Commit           Stopped at                            Cause and fix
================ ===================================== ===================================================================
d25632d          ``make clock-plan``, base             link 0's ready register 0.157 ns late behind a leaf whose net
                                                       above was driven 199 um away, past the lift's 150 um reach. The
                                                       repair after routing was changed as run record 030's last
                                                       section and doc/plan.rst, "Clock tree", give (commit 99e6e2b)
5f00984          ``make reset-x-checks``               the saved inputs of the unknown-value reset test were release
                                                       1.8's; ``make reset-x-save`` wrote the new layouts' (eba8d2e)
eba8d2e          ``make e12-signoff-checks``           the reset path search took ``axil_wdata[18]`` for a second reset
                                                       synchronizer of ``clk_bus``, because the derivative's scan chain
                                                       runs from ``u_axil.access_wdata[18]`` into
                                                       ``u_reset_bus.stage2``; the second stage must now take the first
                                                       at its data pin (0f83aff)
0f83aff          sign-off of the derivative, both      every project check and the sign-off of the base and ``quad`` at
                 grades, electrical check              118 MHz passed, but the derivative's scan enable net behind a
                                                       ``buf_1`` (``rebuffer2206``), inserted by the second repair after
                                                       routing and routed 2 mm round, reached a slew of 2.683 ns against
                                                       2.507 ns at seven pins. The repairs judged it on estimated wires,
                                                       with case analysis holding it constant. The second round now
                                                       extracts the routed design, frees the test controls and repairs
                                                       actual slew and load breaks, and routes the changed nets again
                                                       (3d669fe)
================ ===================================== ===================================================================

Whole run, commit 3d669fe
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran once in a clean checkout of commit 3d669fe beside the locked limits, with ``build/`` empty. It synthesized the three netlists, built the three layouts, ran every project check on all three and then the six sign-off runs in two waves of three, the 118 MHz grades first. It ended with exit 0 after 6,534 s (109 minutes), and no configuration was run again. The machine's memory in use, sampled every 5 s, peaked at 34.8 GB of 47 GB. Every project check passed: the drain select bench, the four-state reset check of the source and the synthesized, placed and final netlists with its broken copies failing, the scan shift simulation of the placed and final netlists, the floorplan checks with the derivative's damaged copies failing, equivalence of the placed netlist with the source and of the routed netlist with the placed one on all three, ``quad`` against the base floorplan, the port reset and its fault run, the clock agreement (25 ps apart at most, ``clk_bus`` at the slow corner, against 34 ps in release 1.8), the clock plan on all three with its damaged inputs failing, and the unknown-value reset test with release 1.4's source failing ``ready_p3`` alone.

The base and ``quad`` layouts of this run equal those of the stopped run of eba8d2e, final DEF for final DEF, because the later changes do not touch them (the second round's slew repair found nothing to do there). The derivative's differs in the nets that the slew repair changed.

=============================== ======================= =====================================================================
Configuration                   Verdict                 Figures
=============================== ======================= =====================================================================
dap_projector                   PASS                    setup 0.000 ns, hold +0.050 ns, 46.7 mW, IR 0.24%, mutants 100%
dap_projector_130               PASS                    setup 0.000 ns, hold +0.050 ns, 51.4 mW, IR 0.27%, mutants 100%
quad                            PASS                    setup 0.000 ns, hold +0.053 ns, 48.0 mW, IR 0.13%, mutants 100%
quad_130                        PASS                    setup 0.000 ns, hold +0.053 ns, 52.9 mW, IR 0.14%, mutants 100%
e12                             PASS                    setup 0.000 ns, hold +0.050 ns, 42.7 mW, IR 0.15%, mutants 100%
e12_130                         PASS                    setup 0.000 ns, hold +0.050 ns, 47.0 mW, IR 0.17%, mutants 100%
=============================== ======================= =====================================================================

Figures against release 1.8
---------------------------

The register setup slacks are the worst register endpoints of ``flow/path_classes.tcl`` on the final layouts with the flow's extraction at the slow corner, timed at 8.474 ns and 7.692 ns; each is a ``pos_pixel`` path into ``u_image_ctrl`` (``jump`` in the base and ``quad``, ``jump_end`` in the derivative). Hold cells are ``make hold-classes``, and the port register window and the clock agreement those of the whole run's checks.

================================================ ==================== ==================== ====================
Figure                                           Base 1.9 (1.8)       ``quad`` 1.9 (1.8)   ``e12`` 1.9 (1.8)
================================================ ==================== ==================== ====================
Register setup, 118 MHz                          +1.070 (+1.027) ns   +0.997 (+0.908) ns   +0.970 (+0.916) ns
Register setup, 130 MHz                          +0.288 (+0.245) ns   +0.215 (+0.126) ns   +0.188 (+0.131) ns
Hold, sign-off                                   +0.050 ns            +0.053 ns            +0.050 ns
Hold cells, all and SRAM class                   38, 0 (155, 0)       65, 0 (91, 0)        107, 0 (61, 0)
Port registers about the mean, slow corner       -0.076 to +0.095     -0.075 to +0.151     -0.068 to +0.065
                                                 (-0.069 to +0.079)   (-0.074 to +0.083)   (-0.076 to +0.069)
Utilization, placed, spares included             50.3% (49.6%)        53.0% (52.4%)        50.5% (49.7%)
Power, 118 and 130 MHz, sign-off                 46.7, 51.4 mW   48.0, 52.9 mW   42.7, 47.0 mW
IR drop, 118 and 130 MHz                         0.24%, 0.27%         0.13%, 0.14%         0.15%, 0.17%
Synthesized cells, sign-off                      24,805               27,305               22,211
Mutants caught, 118 and 130 MHz                  100%, 100%              100%, 100%              100%, 100%
================================================ ==================== ==================== ====================

``make clock-skew`` on the three final layouts gave the skew limits of the integration notes, "Clocks": with ``clk_bus`` late at the fast corner the port reset latch's closing-edge hold allows 0.058 ns (base), and at its rising edge 0.248 ns late and 0.285 ns early at the fast corner (``e12``).

Not run
-------

``signoff run --release``, ``make handoff``, ``make integration-figures`` and ``make dropin-compare`` were not run on this release's layouts within the session, so doc/integration_figures.rst still holds release 1.8's figures, and the trial metal-only change was not run (its patch and gates fit release 1.8 alone). CI ran ``.ci/run`` with an empty ``HOME`` in a clean clone of cf73428, whose source and flow differ from the release commit in the second round's slew repair alone, and passed in 853 s.
