# Yeadon-DAP elemental map projector

The projector (`dap_projector`) builds element images of a scanning X-ray fluorescence microprobe while the scan runs. Four 64-bit event links deliver detector events. Each event is calibrated to one of 512 energy channels, checked for pileup and range, weighted by its channel's row of the element matrix and added into its pixel in 16 element images held in eight SRAM macros. Pixels that the scan position has left are read, cleared and streamed out over AXI4-Stream. Tables and the matrix are loaded over AXI4-Lite. The block is built flat in IHP SG13G2 at 118 MHz, in an L-shaped outline with 14 SRAM macros, in two revisions: the base revision and revision `quad`, the final RTL drop, which adds a quadratic term to the calibration.

<img src="doc/images/layout.png" width="360" alt="routed base layout">

The picture is the routed base layout of release 1.1 (`make signoff`); doc/images/layout_quad.png is revision `quad`. The notch in the northeast is left empty for the chip's encoder and timing block.

This is release 1.1, commit fc50bf9 (tag v1.1). It lowers the power of both revisions by about a fifth and is a drop-in replacement for release 1.0 (commit 9361de2, tag v1.0): the same outline, pins, abstract, macro places and power grid, the same function at the ports and registers, and both revisions' clocks now arrive at their registers at one insertion delay. Both revisions are signed off: `make signoff SIGNOFF_ARGS=--record` in a clean checkout of commit 319ffc8, beside the locked limits, ended in `SIGNOFF PASS` for each, and `signoff run --release` on both layouts of that run did too (runs/010-release.rst). Commit fc50bf9 differs from 319ffc8 only in documents and in `runs/signoff.csv`, which that run wrote.

## Targets and results

The release 1.1 figures are from the whole run of commit 319ffc8 (runs/010-release.rst), and the release 1.0 figures from the release run of commit 9361de2 (runs/008-release.rst).

| Target | Limit | Base 1.1 | `quad` 1.1 | Base 1.0 | `quad` 1.0 |
|---|---|---|---|---|---|
| Power, typical corner, workload run | 52.4 mW base, 53.5 mW `quad` (1.1) | 46.2 mW | 48.0 mW | 58.2 mW | 59.5 mW |
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | 8.474 ns (118 MHz) | setup slack +0.265 ns | +0.445 ns | +0.085 ns | +0.123 ns |
| Bus clock | 16.948 ns (59 MHz) | met (in the setup slack above) | met | met | met |
| Hold, 50 ps uncertainty, every corner and mode | 0 ns | +0.031 ns | +0.057 ns | +0.060 ns | +0.064 ns |
| Scan shift, 8 chains | 40 ns (25 MHz) | met, placed and final netlists flushed | met | met, placed netlist flushed | met |
| Port budgets (links 3.8, position 4.2, drain 3.4, AXI4-Lite 6.8 ns) | as listed | met | met | met | met |
| Mean register arrival, `quad` against base, worst clock and corner | 50 ps (1.1) | 40 ps | 40 ps | 272 ps | 272 ps |
| Throughput, core cycles per accepted event outside drain slots | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 |
| Link register to image write, lone event | 16 cycles | 12 | 13 | 12 | 13 |
| Synthesized cells | 45,000 (1.5 times the planned 30,000) | 24,215 | 26,721 | 24,591 | 27,218 |
| Die area, frozen outline | 5,168,300 to 5,168,500 um2 | 5,168,427 um2 | 5,168,427 um2 | 5,168,427 um2 | 5,168,427 um2 |
| Utilization of the placeable area, placed | at most 53% (1.1); 50% base and 52% `quad` within 1 (1.0) | 48.8% | 51.5% | 49.5% | 51.8% |
| Static IR drop per rail | 3% | 0.10% (1.2 mV) | 0.10% (1.2 mV) | 0.14% (1.7 mV) | 0.11% (1.4 mV) |
| Macros | 14 | 14 | 14 | 14 | 14 |
| DRC and LVS (kit decks, no waiver), router markers | 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Coverage, lines and branches | 90% | 99.2%, 98.0% | 99.2%, 98.0% | 99.5%, 99.0% | 99.5%, 99.0% |
| Mutants caught, all and control | 85%, 70% | 100%, 100% | 96.7%, 100% | 100%, 95% | 100%, 95% |

The drop is measured with the chip's TopMetal2 straps crossing the block's TopMetal1 straps every 100 um, as doc/integration.rst requires. Latency comes from the bench (`test=burst`), and the utilization from the floorplan check on the placed design. The outline was sized at RTL freeze for 50% on the base netlist; the power recovery lowered the cell area, and the floorplan check now holds only an upper bound. Power by group, before and after, is in runs/009-power-recovery.rst.

## Status

Closed in release 1.1:

- Power: both revisions are well inside their goals, with registers, clock tree and hold cells lowered by cause (runs/009-power-recovery.rst). Power by group comes from `make power-groups`.
- Drop-in: `make dropin-compare` against views and layouts built from release 1.0's commit found each revision's abstract equal in outline, pins and obstructions, its timing-model pins and arcs equal, and its outline, macro places, pins and grid equal to release 1.0's final DEF (runs/010-release.rst). Both revisions take release 1.0's pins from `flow/pins_1v0.def`.
- Clock insertion: both revisions' register trees of both clocks are built to one target, and `make clock-agreement` holds their mean register arrivals within 50 ps at every corner (40 ps at most in the whole run, against 272 ps in release 1.0). The chip balances its clocks once (doc/integration.rst).
- Scan shift: `make signoff` flushes the chains of each revision's final netlist as well as the placed one, and CI keeps the placed run.
- Utilization: the floorplan check holds an upper bound of 53% after the freeze. The base placed at 49.5% in release 1.0 and at 48.8% in release 1.1.
- Design rules: the fanout limit of 8 in both modes' constraints is the cell libraries' own, and says so.
- The project's own checks passed in the whole run: four-state reset check on the source and the synthesized and final netlists, scan shift through every chain of the placed and final netlists, floorplan check, equivalence of the placed and final netlists, same floorplan for `quad`, clock agreement. CI (`make test`) passed with an empty HOME in a clean checkout of commit fc50bf9, and of commit 1cd5562 before the pin change.

Open or not run:

- Sign-off's rebuilt, levels and faults checks have nothing to judge: no view is committed, the block holds no hardened block and no project fault is listed.
- The rtl check rests 22 compare points of the base (`u_calib.s5_product`) and 65 of `quad` (`u_calib.s5_product`, `s5_quad` and `s6_value`) on random cycles. In release 1.0 the figures were 22 and 64.
- `quad`'s mutant 4 survives: `idle_limit != 0` stuck at 0 in `u_calib.idle_advance`, an enable of the calibration table stage's clock gate. It only changes that stage's registers in slots that carry no event, where no result reads them; the locked bench cannot see it and the prover gave no answer in its time. The mutant check passes at 96.7%. Release 1.0's surviving control mutant (a `START_PIXEL` write landing one cycle later within the same access) is not in release 1.1's draw.
- An image output register whose read is dropped, because the lane takes the forwarded sum, keeps its older value where release 1.0 loaded the stale read; no result uses either (doc/design_review.rst, P1).
- The register-by-register comparison of gated registers with release 1.0's source ran in a scratch simulation for the merge, calibration and matrix units only, and is not part of the project. The rest of the gating rests on the design review's cases, the bench and the checks above.
- Hold delay cells: the released base holds 1,020 against release 1.0's 1,664. A trial with the pin placer's own pins held 287; with release 1.0's pins more remain, and their causes were not classified again. The scan chains are stitched by location before the tree, and ordering them by clock arrival, which would remove most shift hold cells, was not tried. Port-input hold cells remain, since the budgets' minimum delay is the specification's.
- Metal density is not checked and no metal fill is added; the chip's fill run covers the block (doc/integration.rst).
- The SRAMs' fast view is characterized at -55 C against the cells' -40 C.
- A timestamp that wraps while an image row goes unscrubbed for 2^31 ticks is a known limit (doc/design_review.rst, S6).

## Building and testing

The test command, which CI runs, is

    make test

It runs sign-off's lock, design, bench, coverage and mutant checks, the four-state reset check, the flow through detailed placement with its placement checks, equivalence of the placed netlist with the RTL, the early constraint check on the placed design, the floorplan target check and the scan shift simulation of the placed netlist. `make layout` builds the routed base design and its GDS in `build/layout`, and `make quad-layout` revision `quad` in `build/layout_quad`. `make signoff` rebuilds both revisions and runs the project's own checks and the whole sign-off of each, and then `make clock-agreement`, which fails when the revisions' mean register arrivals differ by more than 50 ps at any corner. After it, `make handoff` writes the views for the chip (GDS, LEF, Liberty and SPEF of each corner, netlist, constraints and the sign-off report) of both revisions into `build/handoff` and checks them, and `make integration-figures` renews the measured tables of the integration notes. `make dropin-compare DROPIN_BUILD=<folder>` compares both revisions' views and final DEFs with those of an earlier release's build folder. `make power-groups` splits the power of a sign-off run (folder `POWER_SIGNOFF_DIR`, by default `build/signoff/dap_projector`) by group: each SRAM table, the registers of each unit, gated and ungated, the clock tree, clock gates, hold cells, buffers, tie and filler cells and other logic. It writes the table to `build/layout/power_groups.rst`, and `make quad-do-power-groups` does the same for revision `quad` from `build/signoff/quad`.

The tools the project needs are the installed `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures, reports and the GDS merge, Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every build product and is never committed.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification, with floorplan, clocking and derived budgets |
| doc/interface.rst | ports, registers, tables and the outcome wherever requests meet |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/integration.rst | notes for the chip team, for both revisions |
| runs/ | the table of runs and a record of each run that decided something |
