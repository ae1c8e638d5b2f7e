Make targets
============

The block is built by make from a checkout, with the tools named in ``tools/README.rst`` and the IHP SG13G2 kit in ``$PDK_ROOT``. Every product is written under ``build/``. The base layout is built in ``build/layout``, revision ``quad`` in ``build/layout_quad`` from a copy of the source patched with ``eco/quad.patch``, and the derivative in ``build/layout_e12``. Each layout is built once for 130 MHz (``CORE_PERIOD`` 7.692 ns) and signed off at both grades.


Continuous integration and sign-off
-----------------------------------

``make test`` is what CI runs. It runs sign-off's lock, design, bench, coverage and mutant checks of the 118 MHz base, the lock, design and bench checks of the 130 MHz base, the lock and design checks of both ``quad`` configurations and the lock, design and bench checks of both ``e12`` configurations. It then runs the four-state reset check, the drain select bench, the flow through detailed placement with its placement checks, equivalence of the placed netlist with the RTL, the early constraint check of both grades on the placed base and ``quad`` designs, and the floorplan target check with its spare cells and control nets and five damaged copies, which must fail. It ends with the scan shift simulation of the placed netlist and the unknown-value reset test on the source of both revisions in the bench's four reset runs from the saved inputs, with release 1.4's source, which must fail the ready_p3 check alone.

``make signoff`` rebuilds both revisions and runs the project's own checks:

* the four-state and scan shift runs of the placed and final netlists, the drain select bench and the floorplan check;
* equivalence of each placed netlist with the RTL and of each routed netlist with its placed one, and ``quad``'s floorplan against the base's;
* ``make port-reset`` on both revisions with its fault run, ``make clock-agreement``, and ``make clock-plan`` on both revisions with ``make clock-plan-fault``;
* ``make reset-x-checks``, which runs the unknown-value reset test on the source and final netlists of both revisions and on release 1.4's source, checks that the saved test inputs equal the layouts' and runs the test's own faults;
* the derivative's checks (``make e12-signoff-checks``).

It then runs the whole sign-off of the six configurations in two waves of three, the 118 MHz grades first, in ``build/signoff/dap_projector``, ``dap_projector_130``, ``quad``, ``quad_130``, ``e12`` and ``e12_130``, and splits the derivative's power by group. ``SIGNOFF_ARGS=--record`` renews ``runs/signoff.csv``.

======================================== ===========================================================================
Target                                   Action
======================================== ===========================================================================
``make early``                           sign-off's early check of both grades on the placed base
``make quad-early``, ``make e12-early``  the same on the placed ``quad`` and derivative
``make quad-signoff``                    sign-off of both grades of the ``quad`` layout
``make e12-signoff``                     sign-off of both grades of the derivative into ``build/signoff/e12`` and
                                         ``e12_130``
======================================== ===========================================================================


Layout
------

================================================ ===================================================================
Target                                           Action
================================================ ===================================================================
``make synth``                                   synthesis of the base into ``build/synth``
``make place``                                   the flow through detailed placement, with its placement checks
``make global-route``                            the flow through global routing
``make layout``                                  the routed base design, its GDS and its picture in ``build/layout``
``make quad-layout``                             the same for revision ``quad`` in ``build/layout_quad``
``make layout-picture``, ``make layout-report``  pictures of the placed and routed design, congestion maps, the
                                                 timing reports of each stage and the drop at global routing
``make quad-do-TARGET``                          any other target on revision ``quad``, such as
                                                 ``make quad-do-clock-plan``
================================================ ===================================================================


Project checks
--------------

============================================ =======================================================================
Target                                       Action
============================================ =======================================================================
``make eq``, ``make eq-final``               equivalence of the placed netlist with the RTL, and of the routed
                                             netlist with the placed one
``make bench``                               the testbench on the RTL
``make bench-random-start``                  the bench's reset runs from random starts in two states
``make four-state``, ``four-state-final``    the four-state reset check of the source and synthesized netlist, and
                                             of the final netlist, each with a broken copy that must fail
``make drain-select``                        the drain beat select bench from every beat count at every accepted
                                             element count, with release 1.7's select, which must fail
``make macro-access``                        each SRAM macro's enabled cycles by cause in the workload run at 16 and
                                             12 elements (``make macro-access-fault`` shows it failing)
``make scan-sim``, ``make scan-sim-final``   the scan shift simulation through every chain of the placed and the
                                             final netlist, with a broken chain that must fail
``make floorplan-check``                     the floorplan and scan targets on the placed design, with the spare
                                             cells and the reach of the control nets
``make floorplan-check-faults``              five damaged placed copies, each of which must fail on its item
``make port-reset``                          times the port reset's latch, the ready outputs behind it and the
                                             recovery and removal of its clear pins at both grades, and fails on a
                                             miss (``make port-reset-fault`` shows it failing)
``make reset-paths``                         times the paths from each synchronized reset and from the latch
                                             through the clear pins at both grades and lists the worst by class of
                                             endpoint, without failing on a miss
``make clock-plan``                          each macro's clock lead and each port register's arrival against the
                                             mean at both corners, which fails outside the memory clock plan and the
                                             port register window (``make clock-plan-fault`` shows it failing)
``make clock-skew``                          the worst slacks between ``clk_bus`` and ``clk_core`` by edge of
                                             ``clk_bus`` on the three final layouts at both grades and corners, and
                                             the skew of each edge that they allow (integration notes, "Clocks"),
                                             which fails where a figure is missing
``make reset-x``, ``make reset-x-fault``     the unknown-value reset test, and the test failing on broken inputs
``make reset-x-save``,                       writes the test's saved inputs from the release layouts, and fails
``make reset-x-saved-check``                 where they differ from those layouts' inputs
============================================ =======================================================================

The variables of ``make reset-x`` are given in the design specification under Unknown-value reset test.


Analysis and trials
-------------------

=============================== ==========================================================================================
Target                          Action
=============================== ==========================================================================================
``make path-classes``           the setup endpoints of the final layout at or below ``PATH_CLASSES_SLACK`` (0.0 ns by
                                default), by class of path
``make hold-classes``           the cells of hold repair, each classed by the worst hold path through it
``make clock-insertion``        the clock insertion delay of each tree at each corner on the final layout
``make power-groups``           splits the power of a sign-off run (``POWER_SIGNOFF_DIR``, by default
                                ``build/signoff/dap_projector``) by group into ``POWER_GROUPS_FILE`` (by default
                                ``build/layout/power_groups.rst``); ``LAYOUT_DIR=build/layout_quad`` splits ``quad``'s
``make lead-trial``             lays out the base in ``build/lead_trial`` with every memory tree 30 ps later, and fails on
                                any hold cell in the SRAM class or any ``A_DIN`` pin below the repair's margin before
                                repair
``make integration-figures``    renews the measured tables of the integration notes from the handed-off layouts and
                                their sign-off reports
=============================== ==========================================================================================


Hand-off and drop-in
--------------------

``make handoff`` writes the views for the chip of both layouts and of the derivative into ``build/handoff``: GDS, LEF, Liberty and SPEF of each corner, netlist, each grade's constraints as plain SDC for each corner, each grade's sign-off report and the shift constraints. It reads them back and checks them, the constraints in OpenSTA alone against the block's own port slacks. ``HANDOFF_SOURCE`` takes ``release`` (the default) or ``eco``, in which case ``HANDOFF_ECO`` names the metal-only change whose layouts are handed off (integration notes, "Hand-off views").

The drop-in targets compare both revisions with an earlier release's build folder, ``DROPIN_BUILD`` (integration notes, "Drop-in against an earlier release").

=================================================== =============================================================
Target or variable                                  Action
=================================================== =============================================================
``make dropin-compare DROPIN_BUILD=<folder>``       compares both revisions' views and final DEFs with the
                                                    earlier release's, and fails on any difference in the items
                                                    that must be equal
``DROPIN_LAYOUT_base``, ``DROPIN_LAYOUT_quad``      the earlier layouts where the chip holds a metal-only
                                                    change's
``DROPIN_VIEWS_base``, ``DROPIN_VIEWS_quad``        other views than the folder's ``handoff/dap_projector`` and
                                                    ``handoff/dap_projector_quad``
``DROPIN_OPTIONS="--without spares"``               leaves the spares out of the comparison
``make dropin-spares``                              states how the spare cells changed
``make dropin-arcs``                                prints the largest change of each port's timing-model arcs at
                                                    each corner
``make dropin-files``                               compares both revisions' final DEFs and netlists with the
                                                    earlier release's line by line
``make clock-agreement``                            fails when the revisions' mean register arrivals differ by
                                                    more than 50 ps at any corner
``CLOCK_AGAINST="<base folder> <quad folder>"``     sets the chip's mean register arrival beside an earlier
                                                    release's layouts
``DROPIN_NAMES``, ``CLOCK_NAMES``                   the column heads of this release and the earlier one
=================================================== =============================================================


Metal-only changes
------------------

The stage and its checks are described in the design specification under Metal-only changes, and the spare cells and the trial in the integration notes under Spare cells and metal-only changes.

================================================= ===============================================================
Target                                            Action
================================================= ===============================================================
``make metal-eco ECO=NAME``                       makes the change ``eco/metal/NAME`` on the base layout, or with
                                                  ``ECO_REVISION=quad`` or ``e12`` on the other layouts, into
                                                  ``build/metal_eco``
``make metal-eco-timing``                         times the paths through the changed nets at both grades
``make metal-eco-eq``                             proves the changed netlist equal to the patched source
``make metal-eco-base-layers``                    compares every layer that is not metal or via before and after
``make metal-eco-reset-paths``                    times the reset paths through the clear pins on the changed layout
``make metal-eco-signoff``                        sign-off of the changed layout at both grades
``make metal-eco-faults``                         shows the stage refusing four bad changes
``make eco-trial``                                makes and checks the trial change on all three layouts
``make eco-pictures``                             draws the changed layouts of the change that ``HANDOFF_ECO`` names
``make base-layers BASE_LAYERS_AFTER=<gds>``      compares every layer that is not metal or via between
                                                  ``BASE_LAYERS_BEFORE`` (by default ``build/layout/final.gds``)
                                                  and the GDS after a change
``make base-layers-fault``                        shows that comparison failing
================================================= ===============================================================


Derivative of 12 elements
-------------------------

=============================== ============================================================================
Target                          Action
=============================== ============================================================================
``make e12-rtl``                copies the source into ``build/e12/rtl`` with the top's element count set to 12
``make e12-synth``              synthesis of the copy in ``build/e12/synth``
``make e12-layout``             the layout in ``build/layout_e12``, with its own plan (``LAYOUT_PLAN=e12``),
                                insertion targets and pins
``make e12-signoff-checks``     the project's checks of ``make signoff`` on the derivative
``make e12-power-groups``       splits its power at both grades
``make e12-do-TARGET``          any other target of the flow on the derivative, such as
                                ``make e12-do-clock-plan``
=============================== ============================================================================

``make signoff`` builds and checks the derivative with both revisions, ``make handoff`` writes and reads back its views into ``build/handoff/dap_projector_e12``, and ``make eco-trial`` makes the trial change on its layout too.
