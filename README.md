# Yeadon-DAP elemental map projector

The projector (`dap_projector`) builds element images of a scanning X-ray fluorescence microprobe while the scan runs. Four 64-bit event links deliver detector events. Each event is calibrated to one of 512 energy channels, checked for pileup and range, weighted by its channel's row of the element matrix and added into its pixel in 16 element images held in eight SRAM macros. Pixels that the scan position has left are read, cleared and streamed out over AXI4-Stream. Tables and the matrix are loaded over AXI4-Lite. The block is built flat in IHP SG13G2 at 118 MHz, in an L-shaped outline with 14 SRAM macros, in two revisions: the base revision and revision `quad`, the final RTL drop, which adds a quadratic term to the calibration.

<img src="doc/images/layout.png" width="360" alt="routed base layout">

The picture is the routed base layout (`make signoff`); doc/images/layout_quad.png is revision `quad`. The notch in the northeast is left empty for the chip's encoder and timing block.

This is release 1.0, commit 9361de2. Both revisions are signed off: `make signoff SIGNOFF_ARGS=--release` in a clean checkout of that commit ended in `SIGNOFF PASS` for each, with nothing open (runs/008-release.rst).

## Targets and results

Every figure is from the release run of commit 9361de2 (runs/008-release.rst), which rebuilt both revisions from a clean checkout. The whole run of commit 8379556 (runs/007-whole-run.rst), which differs from it only in documents and the hand-off rules, gave the same figures.

| Target | Limit | Base | `quad` |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | 8.474 ns (118 MHz) | setup slack +0.085 ns | +0.123 ns |
| Bus clock | 16.948 ns (59 MHz) | met (in the setup slack above) | met |
| Hold, 50 ps uncertainty, every corner and mode | 0 ns | +0.060 ns | +0.064 ns |
| Scan shift, 8 chains | 40 ns (25 MHz) | met, chains flushed by `make scan-sim` | met |
| Port budgets (links 3.8, position 4.2, drain 3.4, AXI4-Lite 6.8 ns) | as listed | met | met |
| Throughput, core cycles per accepted event outside drain slots | 2.0 | 2.0 | 2.0 |
| Link register to image write, lone event | 16 cycles | 12 | 13 |
| Synthesized cells | 45,000 (1.5 times the planned 30,000) | 24,591 | 27,218 |
| Die area, frozen outline | 5,168,300 to 5,168,500 um2 | 5,168,427 um2 | 5,168,427 um2 |
| Utilization of the placeable area, placed | 50% base, 52% `quad`, within 1 | 49.5% | 51.8% |
| Static IR drop per rail | 3% | 0.14% (1.7 mV) | 0.11% (1.4 mV) |
| Macros | 14 | 14 | 14 |
| DRC and LVS (kit decks, no waiver), router markers | 0 | 0, 0, 0 | 0, 0, 0 |
| Coverage, lines and branches | 90% | 99.5%, 99.0% | 99.5%, 99.0% |

The drop is measured with the chip's TopMetal2 straps crossing the block's TopMetal1 straps every 100 um, as doc/integration.rst requires. Latency comes from the bench (`test=burst`), and the utilization from the floorplan check on the placed design.

## Status

Closed: both revisions pass every sign-off check under the release bars from one clean checkout, the locked limits compared, with the project's own checks (four-state reset check on the source and on the synthesized and final netlists, scan shift through every chain, floorplan check, equivalence of the placed and final netlists, same floorplan for `quad`). The RTL was frozen at commit a24fbe0 and the outline with it. The flow's timing reads within 0.08 ns of sign-off's setup and 0.01 ns of its hold on the same layout (runs/006-closure-changes.rst). `make handoff` writes and checks the views of both revisions: read-back of every view, equal abstracts and timing models, and the timing models meeting every port budget in a small top whose registers are clocked at the block's mean register arrival.

Open or not run:

- Sign-off's rebuilt, levels and faults checks have nothing to judge: no view is committed, the block holds no hardened block and no project fault is listed.
- Control mutant 103 (a `START_PIXEL` write landing one cycle later within the same access) survives; no test that the specification allows can see it.
- The rtl check rests 22 compare points of the calibration product on random cycles.
- Metal density is not checked and no metal fill is added; the chip's fill run covers the block (doc/integration.rst).
- The SRAMs' fast view is characterized at -55 C against the cells' -40 C.
- A timestamp that wraps while an image row goes unscrubbed for 2^31 ticks is a known limit (doc/design_review.rst, S6).

## Building and testing

The test command, which CI runs, is

    make test

It runs sign-off's lock, design, bench, coverage and mutant checks, the four-state reset check, the flow through detailed placement with its placement checks, equivalence of the placed netlist with the RTL, the early constraint check on the placed design, the floorplan target check and the scan shift simulation. `make layout` builds the routed base design and its GDS in `build/layout`, and `make quad-layout` revision `quad` in `build/layout_quad`. `make signoff` rebuilds both revisions and runs the project's own checks and the whole sign-off of each. After it, `make handoff` writes the views for the chip (GDS, LEF, Liberty and SPEF of each corner, netlist, constraints and the sign-off report) of both revisions into `build/handoff` and checks them, and `make integration-figures` renews the measured tables of the integration notes. `make power-groups` splits the power of a sign-off run (folder `POWER_SIGNOFF_DIR`, by default `build/signoff/dap_projector`) by group: each SRAM table, the registers of each unit, gated and ungated, the clock tree, clock gates, hold cells, buffers, tie and filler cells and other logic. It writes the table to `build/layout/power_groups.rst`, and `make quad-do-power-groups` does the same for revision `quad` from `build/signoff/quad`.

The tools the project needs are the installed `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures, reports and the GDS merge, Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every build product and is never committed.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification, with floorplan, clocking and derived budgets |
| doc/interface.rst | ports, registers, tables and the outcome wherever requests meet |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/integration.rst | notes for the chip team, for both revisions |
| runs/ | the table of runs and a record of each run that decided something |
