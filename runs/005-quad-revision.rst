Revision quad on the base floorplan
===================================

The final RTL drop (revision ``quad``) was built for the first time. ``make quad-layout`` copied ``rtl/`` to ``build/quad/rtl``, applied ``eco/quad.patch`` there, synthesized the copy with the base's synthesis script into ``build/quad/synth/dap_projector.v`` and ran the layout stages from ``1_setup`` to the merged GDS in ``build/layout_quad``. The stages are the base's scripts, run by a second invocation of the layout rules with the quad folders. ``signoff run signoff/dap_projector_quad.toml -j 8 --out build/signoff/quad`` then judged the result. The configuration includes the locked limits and the base's supply feed points, names ``designs/dap_projector_quad.json``, whose files are the patched copies in ``build/quad/rtl``, and keeps the pins and the outline frozen against the base's final DEF.

Synthesis
---------

============================ ============ ============
Item                         Base         ``quad``
============================ ============ ============
Cells                        24,605       27,232
Registers                    7,775        7,947
Area with the macros (um2)   2,571,827    2,602,860
Estimated setup slack        +0.007 ns    +0.006 ns
============================ ============ ============

The patch adds 31,033 um2, 5.8% of the base's logic area. Of that, 25,381 um2 is in ``calib``, which multiplies the coefficient by the squared energy in its extra stage, and 4,964 um2 in ``event_merge``, which squares the energy into the slot register.

Same floorplan
--------------

The floorplan and macro stages take every place from ``flow/plan.tcl``, so they gave the base's outline, rows and macro places unchanged. The pin stage did not. Its pin placer follows the netlist, and on the quad netlist it changed 468 of the 2,034 lines of the PINS section. The pin stage now takes every pin from the base's ``4_pins.def`` when the layout rules are given ``LAYOUT_PIN_DEF``, and places them as before otherwise. The base's pin DEF is rebuilt the same as before.

``flow/same_floorplan.py`` compares the die area, the 14 macros' places and orientations, the PINS section and the SPECIALNETS section of two DEFs, and fails on any difference. On the two final DEFs it reads::

    ok outline: 1 lines equal
    ok macros: 14 lines equal
    ok pins: 2080 lines equal
    ok grid: 43724 lines equal
    same floorplan: PASS

On a copy of the quad DEF with one pin moved it failed (``FAIL pins: 2080 and 2080 lines, 1 differ``), as it did on the first quad pin DEF. ``make quad-same-floorplan`` runs both. The supply feed points written from the quad DEF are the same as the base's, so ``signoff/power_sources.toml`` serves both revisions.

Placement and routing
---------------------

============================================ ================ ================
Item                                         Base             ``quad``
============================================ ================ ================
Cells placed (without macros)                32,343           35,238
Utilization of the placeable area, placed    49.0%            51.4%
Utilization of the placeable area, final     51.7%            55.4%
Global-route overflow (tracks, gcell edges)  10,812 on 6,386  9,788 on 4,688
Detailed route, first pass                   16,012           18,457
Cells in the final layout (without fillers)  35,121           39,376
============================================ ================ ================

The placed cell area grew by 4.9% (711,196 to 746,090 um2). The floorplan check passes every item on the quad's placed design but utilization, which reads 51.4% against the 54% that the plan expects for ``quad``, tolerance 1 point. The plan's figure assumed 8% more logic on a base at 50%, while the patch adds 5.8% at synthesis and the base placed at 49.0%. The same check on the final DEF reads 55.4%. The router ended with its 21 markers at the notch pins, as in the base.

Timing after routing
--------------------

The first sign-off run of the quad layout failed setup at the slow corner on one endpoint::

    FAIL  slack        41 of 42 items passed, 123 s
            fail setup/func/slow_1p08V_125C: -0.079789 ns (at least 0), link3_valid to
            g_link[3].u_link_rx.u_held_gate.u_cell/GATE; 1 of 17844 endpoints miss, by 0.07979 ns in all

The path runs from the link input through its port buffer, ``input15321`` (``sg13g2_buf_1``), which drives 239 fF with a 1.50 ns slew, to the clock gate's enable. The repair after routing had left the worst setup path at +0.003 ns by its own estimate, ahead of routing again the 1,463 nets whose pins it changed. The flow's report on the final layout still read +0.18 ns on that gate and +0.061 ns on the clock group, so the repair had no slack to lose to the new wires.

The repair after routing now takes a setup margin from ``LAYOUT_SETUP_MARGIN``, 0.15 ns for ``quad`` and none for the base. The base's stages from the repair to the final files were rerun with the change in a scratch folder and gave the same final DEF, byte for byte. With the margin the repair resized 23 cells for setup in place of 4, and placed 297 hold buffers in place of 298.

============================= ============ ============ ============ ============
Item                          Routed       First final  Final        Final
                              (router)     (sign-off)   (router)     (sign-off)
============================= ============ ============ ============ ============
Setup, slow (ns)              -0.196       -0.080       +0.112       +0.257
Setup TNS, slow (ns)          -0.652       -0.080       0            0
Hold, fast (ns)               -0.005       met          +0.081       +0.028
============================= ============ ============ ============ ============

The router's columns are the worst over both clocks from the flow's reports. In the last one the worst path is on ``clk_bus`` (+0.112 ns), and ``clk_core`` reads +0.222 ns.

Sign-off
--------

The second run, on the layout with the setup margin, passed every check but record, because ``runs/signoff.csv`` had no figures for ``dap_projector_quad`` yet::

    PASS  slack        42 of 42 items passed, 124 s
    PASS  frozen       2 of 2 items passed, 195 s
    PASS  ir           2 of 2 items passed, 477 s
    PASS  lvs          11 of 11 items passed, 594 s
    PASS  drc          3 of 3 items passed, 1409 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dap_projector_quad: run once with --record, and commit it
    SIGNOFF FAIL dap_projector_quad (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The quad layout was then rebuilt from ``4_pins`` with the final form of the pin stage, which gave the same final DEF byte for byte, and a third run on it with ``--record`` wrote the quad's figures to ``runs/signoff.csv`` and ended in SIGNOFF PASS, with no pending item::

    PASS  slack        42 of 42 items passed, 128 s
    PASS  frozen       2 of 2 items passed, 204 s
    PASS  ir           2 of 2 items passed, 606 s
    PASS  lvs          11 of 11 items passed, 757 s
    PASS  drc          3 of 3 items passed, 1554 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dap_projector_quad: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures equal those of the second run.

================================= ===================== ==========================================
Figure                            Value                 Note
================================= ===================== ==========================================
Setup slack                       +0.257 ns             func, slow_1p08V_125C, ``pos_pixel[1]`` to
                                                        ``u_image_ctrl.jump_target[16]``
Hold slack                        +0.028 ns             fast_1p32V_m40C, both modes, scan input of
                                                        a link FIFO entry
Clock slew at registers           58 ps                 typical corner, limit 150 ps
Power                             59.5 mW               typical corner, bench workload, 26.7 mW in the macros
Static IR drop                    0.18% (2.1 mV)        limit 3%, worst rail (VDD)
Placed cells                      39,376                14 macros, fillers not counted
Cell area                         0.804 mm2             sign-off's utilisation figure 55.9% of the rectangular core
Wire                              4.45 m                Metal1 to Metal5
Synthesized cells                 27,218                sign-off's count
Frozen pins and outline           0 changes             against the base's final DEF
================================= ===================== ==========================================

DRC ran the kit's 862 rules on the final GDS and found no marker. LVS compared 100,662 instances, 40,461 nets and 510 ports with no open, short or port fault. The frozen check compares the die and core rectangles and the pin shapes with the base's final DEF. The macros, the grid and the L-shaped outline are held by ``flow/same_floorplan.py`` above.

Notes that the run printed, and what they leave out:

* The rtl check proved all but 63 of 27,820 compare points. The 63 are the calibration product registers (``u_calib.s5_product``, ``u_calib.s5_quad`` and ``u_calib.s6_value``), which rest on 20,000 random cycles.
* Equivalence and rtl compare only with ``scan_en`` and ``test_mode`` at 0, as for the base.
* Mutant 104 survives. It is the change at ``ctrl_regs.sv`` line 240 that survives in the base as mutant 103. Both bars pass.
* The SRAMs are the kit's black boxes in DRC and LVS, metal density was not checked, and power leaves out glitches.

Project checks
--------------

The scan shift simulation flushed all eight chains of the quad's placed netlist (98 registers on ``clk_bus`` and 1,121 or 1,122 on each of seven ``clk_core`` chains, 7,947 in all), and failed on the copy with a broken chain, as it must. Equivalence proved the placed quad netlist equal to the patched RTL (``EQUIVALENT``, with ``scan_en`` and ``test_mode`` at 0). The four-state reset check passed on the patched RTL at 16 and 12 elements. On the synthesized netlist it stopped before simulating, because the testbench sets ``NUM_ELEMENTS`` on the design, which a flat netlist does not have (``dap_projector has no parameter NUM_ELEMENTS``). That holds for the base's netlist as well since the testbench took the element count, and the last passing netlist run of the base is older than that change.

Not checked
-----------

The four-state check on netlists did not run, for the reason above. Utilization is outside the plan's figure for ``quad`` at placement and after routing. The quad layout was not rebuilt from a clean checkout by ``make signoff``, whose rules now run the quad sign-off after the base's, and ``make quad-signoff`` was not run as a whole: its steps were run one by one as above. Metal density was not checked, and no metal fill was added.
