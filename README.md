# Yeadon-DAP elemental map projector

The projector (`dap_projector`) builds element images of a scanning X-ray fluorescence microprobe while the scan runs. Four 64-bit event links deliver detector events. Each event is calibrated to one of 512 energy channels, checked for pileup and range, weighted by its channel's row of the element matrix and added into its pixel in 16 element images held in eight SRAM macros. Pixels that the scan position has left are read, cleared and streamed out over AXI4-Stream. Tables and the matrix are loaded over AXI4-Lite. The block is built flat in IHP SG13G2 at 118 MHz, in an L-shaped outline with 14 SRAM macros.

<img src="doc/images/layout.png" width="360" alt="routed base layout">

The picture is the routed base layout of commit 3f485aa (`make layout`). The notch in the northeast is left empty for the chip's encoder and timing block.

## Targets and results

Figures are from the whole sign-off run of commit 3f485aa, made by `make signoff SIGNOFF_ARGS=--record` in a clean checkout (runs/004-first-signoff.rst), unless the row names another run.

| Target | Limit | Measured |
|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | 8.474 ns (118 MHz) | setup slack +0.206 ns |
| Bus clock | 16.948 ns (59 MHz) | met (in the setup slack above) |
| Hold, 50 ps uncertainty, every corner and mode | 0 ns | +0.063 ns (fast corner, both modes) |
| Scan shift | 40 ns (25 MHz) | met, 8 chains flushed by `make scan-sim` |
| Port budgets (links 3.8, position 4.2, drain 3.4, AXI4-Lite 6.8 ns) | as listed | met; sign-off `sdc` and `slack` pass |
| Throughput, core cycles per accepted event outside drain slots | 2.0 | 2.0 (bench, `test=workload`) |
| Link register to image write | 16 cycles | 12 (base), 13 (`quad`) for a lone event (bench, `test=burst`) |
| Utilization of the placeable area, base netlist | 50% | 49.0% placed, 51.7% after routing repair (runs/002, runs/003) |
| Static IR drop per rail | 3% | 0.14% (1.6 mV), fed where the chip's TopMetal2 straps cross |
| Placed cells | about 30,000 | 32,357 placed, 35,121 after the tree and repair |
| Macros | 14 | 14 |
| DRC and LVS (kit decks, no waiver) | 0 | 0 |
| Coverage, lines and branches | 90% | 99.5% and 99.0% |

The base revision is signed off: the run above ended in `SIGNOFF PASS` with no pending item. Its RTL was frozen at commit a24fbe0, and its outline (a 2,059.2 by 2,509.9 um box with a 934.6 by 1,409.9 um notch) is given in doc/plan.rst.

The final RTL drop (revision `quad`, eco/quad.patch) is built by `make quad-layout` on the base's outline, macros, pins and grid, and judged by signoff/dap_projector_quad.toml. Its sign-off run (runs/005-quad-revision.rst) ended in `SIGNOFF PASS`: setup +0.257 ns, hold +0.028 ns, no DRC or LVS fault, 0.18% static drop, latency 13 cycles. One of the project's own checks misses: it places at 51.4% of the placeable area against the 54% that the plan expects, and stands in signoff/pending. That quad run was made with separate make targets in the working tree of commit c50a506, not by one `make signoff` from a clean checkout.

## Building and testing

The test command, which CI runs, is

    make test

It runs sign-off's lock, design, bench, coverage and mutant checks, the four-state reset check, the flow through detailed placement with its placement checks, equivalence of the placed netlist with the RTL, the early constraint check on the placed design, the floorplan target check and the scan shift simulation. `make layout` builds the routed design and its GDS in `build/layout`, `make signoff` rebuilds both revisions from a clean checkout and runs the whole sign-off of each, with the project's own checks, and `make handoff` writes the views for the chip (GDS, LEF, Liberty and SPEF of each corner, netlist, constraints) into `build/handoff`.

The tools the project needs are the installed `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures, reports and the GDS merge, Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every build product and is never committed.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification, with floorplan, clocking and derived budgets |
| doc/interface.rst | ports, registers, tables and the outcome wherever requests meet |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/integration.rst | notes for the chip team |
| runs/ | the table of runs and a record of each run that decided something |
