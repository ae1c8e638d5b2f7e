First whole sign-off of the base revision
=========================================

``make signoff SIGNOFF_ARGS=--record`` was run at commit 3f485aa in a clean checkout. It synthesized the RTL, ran the layout from the floorplan to the merged GDS, ran the project's own checks (four-state reset check, scan shift simulation, floorplan check on the placed design, equivalence of the placed netlist with the RTL) and then the whole sign-off on 12 cores. All of it took 24 minutes, of which the DRC deck took 22 minutes in parallel with the rest. The run ended in SIGNOFF PASS, with 29 checks passed and frozen, rebuilt, levels, faults and record not applicable. runs/signoff.csv holds the figures it recorded.

::

    PASS  slack        42 of 42 items passed, 110 s
    PASS  drc          3 of 3 items passed, 1305 s
    PASS  lvs          11 of 11 items passed, 669 s
    PASS  ir           2 of 2 items passed, 516 s
            note: static, with ideal supplies: VDD at the 374 points of power.sources; VSS at the 374 points of power.sources
    PASS  mutants      2 of 2 items passed, 219 s
            note: survivor 103 (control): rtl/ctrl_regs.sv:240: the case match for 'if (access_req) begin' inverted ...
    SIGNOFF PASS dap_projector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================= ===================== ==========================================
Figure                            Value                 Note
================================= ===================== ==========================================
Setup slack                       +0.206 ns             func, slow_1p08V_125C
Hold slack                        +0.063 ns             fast_1p32V_m40C, both modes
Clock skew                        0.372 ns              clk_core registers, slow corner
Clock slew at registers           61 ps                 typical corner, limit 150 ps
Power                             57.6 mW               typical corner, bench workload, 26.7 mW in the macros
Static IR drop                    0.14% (1.6 mV)        limit 3%, worst rail
Placed cells                      35,121                14 macros, fillers not counted
Cell area                         0.751 mm2             sign-off's utilisation figure 54.9% of the rectangular core
Wire                              4.32 m                Metal1 to Metal5, 300,462 vias, nothing above
Synthesized cells                 24,591
================================= ===================== ==========================================

The IR drop assumes, as doc/integration.rst states, that the chip feeds each TopMetal1 strap where its horizontal TopMetal2 straps cross it, every 100 um from 50 um above the south edge. The feed points are written by signoff/power_sources.py from the routed DEF. The drop is far below the flow's own estimate of 2.4% (record 003), which took every net toggling in a fifth of the cycles at the slow corner, against the bench workload at the typical corner here.

Sign-off reads the die and core as rectangles, so its utilisation figure (54.9%) counts the notch. The project's floorplan check measures the placed base netlist on the placeable area of the L, 49.0% (record 002). On the final layout the same check passes every item but utilization, which reads 51.7% once the clock tree, the port buffers and the hold buffers are in. The target is defined on the placed base netlist.

Notes that the run printed, and what they leave out:

* The rtl check proved 27,282 of 27,304 compare points. The other 22, the product register of the calibration multiplier (``u_calib.s5_product``), rest on 20,000 random cycles.
* Equivalence and rtl compare only with ``scan_en`` and ``test_mode`` at 0. The shift mode is covered by the scan shift simulation, which flushed all eight chains, and by timing in mode ``shift``.
* The crossings check takes the reset bypass in shift as listed and not verified.
* The SRAMs are the kit's black boxes in DRC and LVS, and their fast view is at -55 C where the cell corner is at -40 C.
* Power leaves out glitches, because the activity comes from a run without cell delays.
* Metal density was not checked, and no metal fill was added.
* Mutant 103, a register write that lands one cycle later within the same access, survives. Mutant 29, a guard in ``image_ctrl`` that ``ctrl_regs`` already enforces, survived the second draw (``--seed 2``) and is not in the default draw. Both bars pass.
