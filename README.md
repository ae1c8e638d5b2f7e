# Yeadon-DAP elemental map projector

The projector (`dap_projector`) builds element images of a scanning X-ray fluorescence microprobe while the scan runs. Four 64-bit event links deliver detector events. Each event is calibrated to one of 512 energy channels, checked for pileup and range, weighted by its channel's row of the element matrix and added into its pixel in 16 element images held in eight SRAM macros. Pixels that the scan position has left are read, cleared and streamed out over AXI4-Stream. Tables and the matrix are loaded over AXI4-Lite. The block is built flat in IHP SG13G2 for a 118 MHz core clock and in a 130 MHz grade on the same layout, in an L-shaped outline with 14 SRAM macros, in two revisions: the base revision and revision `quad`, the final RTL drop, which adds a quadratic term to the calibration.

<img src="doc/images/layout.png" width="360" alt="routed base layout">

The picture is the routed base layout of release 1.3 (`make signoff`), with the spare cells in white; doc/images/layout_quad.png is revision `quad`. The notch in the northeast is left empty for the chip's encoder and timing block.

This is release 1.3, the commit that adds runs/018-release.rst. It readies both revisions for tapeout. Each layout carries 492 spare cells in 41 clusters, at the same places in both revisions, so that a late fix can be made in the metal and via layers alone, and a scripted metal-only change stage was qualified on a trial change that is not delivered. The hand-off constraints are plain SDC that a chip's timer reads without the project's files. The RTL, the locked limits, the testbench, the tests and the model are those of release 1.2, and release 1.3 replaces release 1.2 in the same place: the same outline, pins, abstract, macro places and power grid, the same timing-model pins and arcs, and the same function at the ports and registers. All four configurations are signed off: `make signoff SIGNOFF_ARGS=--record` in a clean checkout of commit df2a705, beside the locked limits, ended in `SIGNOFF PASS` for `dap_projector`, `dap_projector_130`, `dap_projector_quad` and `dap_projector_quad_130`, with every project check passing, and `signoff run --release` on each configuration did too (runs/018-release.rst). The release commit differs from df2a705 in documents, in `runs/signoff.csv`, which that run wrote, in the frozen tables of the metal-only change configurations and in the power-group script, none of which `make signoff` calls.

## Releases

| Release | Commit | Content |
|---|---|---|
| 1.0 | 9361de2 | both revisions at 118 MHz, with the hand-off views |
| 1.1 | fc50bf9 | power recovery by clock gating and clock tree estimates, one clock insertion for both revisions |
| 1.2 | efbb7c6 | the 130 MHz speed grade on the same layouts, hold cells classed and reduced |
| 1.3 | the commit that adds runs/018-release.rst | spare cells, the metal-only change stage, plain hand-off constraints |

Each release is named by its commit. The repository holds no tags. Each release builds from its own commit with the tools named in tools/README.rst.

## Targets and results

The release 1.3 figures are from the whole run of commit df2a705 (runs/018-release.rst), and the release 1.2 figures from the whole run of commit b6b55cd (runs/012-release.rst). Each grade's figures come from its own sign-off run of the same layout.

| Target | Limit | Base 1.3 | `quad` 1.3 | Base 1.2 | `quad` 1.2 |
|---|---|---|---|---|---|
| Core clock 118 MHz, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | 8.474 ns | setup slack +0.997 ns | +0.850 ns | +0.871 ns | +0.865 ns |
| Core clock 130 MHz, same conditions | 7.692 ns | setup slack +0.215 ns | +0.068 ns | +0.089 ns | +0.083 ns |
| Bus clock, half the core clock | 16.948 ns and 15.384 ns | met (in the setup slack above) | met | met | met |
| Hold, 50 ps uncertainty, every corner and mode, both grades | 0 ns | +0.048 ns | +0.045 ns | +0.050 ns | +0.044 ns |
| Power at 118 MHz, typical corner, workload run | 52.4 mW base, 53.5 mW `quad` | 46.7 mW | 48.5 mW | 46.3 mW | 48.6 mW |
| Power at 130 MHz, same | 57.7 mW base, 58.9 mW `quad` | 51.4 mW | 53.5 mW | 51.1 mW | 53.5 mW |
| Scan shift, 8 chains | 40 ns (25 MHz) | met, placed and final netlists flushed | met | met | met |
| Port budgets (links 3.8, position 4.2, drain 3.4, AXI4-Lite 6.8 ns), both grades | as listed | met | met | met | met |
| Mean register arrival, `quad` against base, worst clock and corner | 50 ps | 22 ps | 22 ps | 28 ps | 28 ps |
| Throughput, core cycles per accepted event outside drain slots | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 |
| Link register to image write, lone event | 16 cycles | 12 | 13 | 12 | 13 |
| Synthesized cells | 45,000 (1.5 times the planned 30,000) | 24,325 | 26,843 | 24,325 | 26,843 |
| Spare cells, with their tie cells | about 2% of the base's cells | 492, 205 | 492, 205 | none | none |
| Die area, frozen outline | 5,168,300 to 5,168,500 um2 | 5,168,427 um2 | 5,168,427 um2 | 5,168,427 um2 | 5,168,427 um2 |
| Utilization of the placeable area, placed, spares included | at most 53% | 49.5% (0.6% spares) | 52.7% (0.6% spares) | 49.0% | 52.2% |
| Static IR drop per rail, 118 and 130 MHz | 3% | 0.11%, 0.12% | 0.10%, 0.11% | 0.09%, 0.10% | 0.14%, 0.16% |
| Hold repair cells, buffers and delay cells | none set | 279 (162, 117) | 921 (228, 693) | 594 (144, 450) | 513 (387, 126) |
| Macros | 14 | 14 | 14 | 14 | 14 |
| DRC and LVS (kit decks, no waiver), router markers | 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Coverage, lines and branches | 90% | 99.2%, 98.0% | 99.2%, 98.0% | 99.2%, 98.0% | 99.2%, 98.0% |
| Mutants caught, all and control | 85%, 70% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |

The drop is measured with the chip's TopMetal2 straps crossing the block's TopMetal1 straps every 100 um, as doc/integration.rst requires. Latency comes from the bench (`test=burst`), and the utilization from the floorplan check on the placed design. Power by group at both grades is in runs/018-release.rst.

## Spare cells and metal-only changes

Both revisions carry 41 clusters of 12 spare cells at the same places: two inverters, NAND2, NOR2, AOI21, OAI21, AOI22, a multiplexer, XOR2, two buffers and the scan flop with reset that every register uses, with four low and one high tie cell. Clusters lie every 180 um along the lanes between and beside the macro columns, every 300 um along the west and east strips, one beside `u_last`, and two per macro width in each channel, so that every register lies within 250 um of a cluster (the farthest at 202.5 um, a link register of `quad`). Every spare input is tied within its cluster, at most eight to a tie cell, the flop's reset is tied inactive and its clock is tied too, and every output is open. The spares are fixed before global placement and kept out of the chains and of every repair, and the floorplan check holds their count, mix, places, ties and reach. The plan derives the mix and the rule (doc/plan.rst, "Spare cells").

`make metal-eco ECO=NAME [ECO_REVISION=quad]` takes an RTL patch `eco/metal/NAME.patch` and the gate-level change `eco/metal/NAME.gates` that implements it, maps each new gate to the nearest free spare of its function, clocks a new register from the nearest ungated leaf of its clock, and routes the changed nets again in Metal1 to Metal5 with no cell added, moved or resized. `make metal-eco-timing`, `metal-eco-eq`, `metal-eco-base-layers` and `metal-eco-signoff` give its timing at both grades, equivalence with the patched RTL, the comparison of every layer below Metal1 with the layout before, and its sign-off (`signoff/dap_projector_eco.toml` and `dap_projector_eco_130.toml`, with the revision's limits and a frozen table). No change ships in this release. The stage was qualified on a trial change of six spares, a flop among them, in the lane at the inner corner (runs/017-metal-eco-trial.rst).

## Status

Closed in release 1.3:

- Spare cells: 492 in 41 clusters in both revisions, counted apart in the floorplan check (0.59% of the placeable area), in the power groups (0.000 mW on the workload at 118 MHz, since every input is tied) and in the hold classes (no hold cell on their nets). With the spare flops on the clock trees the revisions' clock agreement failed at 55 ps, so their clocks are tied (runs/015-spare-cells.rst).
- Metal-only change stage: qualified on a trial change at the inner corner; equivalence with the patched RTL, base layers equal, and sign-off's timing, frozen, equivalence, rtl, DRC, LVS and layout checks passing at 130 MHz (runs/017-metal-eco-trial.rst). The base-layer check fails on a GDS with one cell moved by one site.
- Hand-off constraints: each grade is handed off as plain SDC, one file a corner, with every port budget referred to its register by name. `make handoff` reads each file in OpenSTA alone and requires every port's slack to equal the block's own constraints; a copy that sources the sign-off tool's helper fails (runs/016-handoff-constraints.rst).
- Reset paths through clear pins: `make reset-paths` times them with the clear arcs on; design review rows P2, P3 and P4 give the figures (runs/013-reset-paths.rst, runs/018-release.rst).
- Drop-in: `make dropin-compare` against the views and final DEFs of release 1.2's whole run (commit b6b55cd, whose design files equal those of release 1.2's commit efbb7c6) found the abstracts (outline, 510 pins, 22 obstructions), the timing models' 508 pins and 990 arcs at each corner, and each revision's outline, macro places, pins and grid equal; the spares are left out, since release 1.2 holds none. `make clock-agreement` passes at 22 ps, and the chip's mean register arrival moved by up to 41 ps from release 1.2's (`clk_core`, fast corner; doc/integration.rst).
- Releases are named by commit in the table above; the repository holds no tags.
- The SRAM class of hold cells is traced: it lies on `A_DIN` of `u_image[6]` and `u_image[7]` alone, within 10 ps of the repair's margin before repair, and the placer's pins clocked those macros 32 ps later than release 1.0's pins, which moved 70 pins across the margin. Release 1.0's pins need fewer such cells, not more (runs/014-sram-hold-cells.rst).
- CI (`make test`) passed with an empty HOME in a clean checkout of commit da2abcf in 461 s (7.7 minutes); the release commit differs from it only in documents and `runs/signoff.csv`.

Open or not run:

- Reset paths through clear pins miss setup in most classes of the core reset, by up to 4.18 ns at 130 MHz (at a register that the reset also clears, and which its own clear holds). Row P2's gating holds the SRAM enables, `linkN_ready` and `drain_tvalid`; the AXI4-Lite ready outputs (P3) and a bus reset during a write (P4, a command that the host never wrote) stay open, and the integration notes bar host accesses while either reset is asserted.
- Hold cells of `quad` rose from 513 to 921, 304 of them on the image macros' `A_DIN` pins (0.377 mW); hold still meets by 0.045 ns. The base's clock tree draws 0.40 mW more than in release 1.2 on the same sinks, and why it came out larger was not traced (runs/018-release.rst).
- The trial change ran on the base revision only, and its testbench, coverage, mutant, netlist simulation and power checks were not run, because the model does not know the new bit.
- A memory clock lead of 1.25 ns removed the SRAM class of hold cells in a trial of the base; it is not adopted, since it was not tried on `quad` or against the clock agreement.
- The rtl check rests 22 compare points of the base (`u_calib.s5_product`) and 65 of `quad` on random cycles, as before.
- Sign-off's rebuilt, levels and faults checks have nothing to judge: no view is committed, the block holds no hardened block and no project fault is listed.
- The register-by-register comparison of gated registers with release 1.0's source ran for three units only (release 1.1), and an image output register whose read is dropped keeps its older value (P1).
- Metal density is not checked and no metal fill is added; the chip's fill run covers the block (doc/integration.rst).
- The SRAMs' fast view is characterized at -55 C against the cells' -40 C.
- A timestamp that wraps while an image row goes unscrubbed for 2^31 ticks is a known limit (doc/design_review.rst, S6).

## Building and testing

The test command, which CI runs, is

    make test

It runs sign-off's lock, design, bench, coverage and mutant checks of the 118 MHz base, the lock, design and bench checks of the 130 MHz base and the lock and design checks of both `quad` configurations, the four-state reset check, the flow through detailed placement with its placement checks, equivalence of the placed netlist with the RTL, the early constraint check of both grades on the placed base and `quad` designs, the floorplan target check with its spare cells (and two damaged copies, which must fail) and the scan shift simulation of the placed netlist. `make layout` builds the routed base design and its GDS in `build/layout`, and `make quad-layout` revision `quad` in `build/layout_quad`; both are built for 130 MHz (`CORE_PERIOD` 7.692 ns). `make signoff` rebuilds both revisions and runs the project's own checks and the whole sign-off of each revision at both grades, the two grades of a layout side by side in `build/signoff/dap_projector`, `dap_projector_130`, `quad` and `quad_130`, and then `make clock-agreement`, which fails when the revisions' mean register arrivals differ by more than 50 ps at any corner. After it, `make handoff` writes the views for the chip (GDS, LEF, Liberty and SPEF of each corner, netlist, each grade's constraints as plain SDC for each corner, each grade's sign-off report, shift constraints) of both revisions into `build/handoff` and checks them, the constraints in OpenSTA alone against the block's own port slacks, and `make integration-figures` renews the measured tables of the integration notes. `make dropin-compare DROPIN_BUILD=<folder>` compares both revisions' views and final DEFs with those of an earlier release's build folder, with `DROPIN_OPTIONS="--without spares"` for a release before 1.3. `make base-layers BASE_LAYERS_AFTER=<gds>` compares every layer that is not metal or via, Cont and the front end included, flattened, between `BASE_LAYERS_BEFORE` (by default `build/layout/final.gds`) and the GDS after a metal-only change, and fails on any difference, on a layer that the kit does not define, or on a layer that only one file holds. `make base-layers-fault` runs it on copies of `BASE_LAYERS_BEFORE` with one standard cell moved by one site and with a shape on an undefined layer, which must fail, and with one Metal2 shape added, which must pass. `make path-classes` lists the setup endpoints within a slack of the final layout by class of path, and `make hold-classes` classes the cells of hold repair by the path through each. `make reset-paths` times the paths from each synchronized reset through the clear pins of its registers at both grades, setup at the slow corner and hold at the fast, and lists the worst by class of endpoint without failing on a miss (runs/013-reset-paths.rst); `make reset-paths-fault` checks that it finds no synchronizer under the shift constraints. `make metal-eco ECO=NAME` and its companions make and check a metal-only change (section above), and `make metal-eco-faults` shows the stage refusing four bad changes. `make power-groups` splits the power of a sign-off run (folder `POWER_SIGNOFF_DIR`, by default `build/signoff/dap_projector`) by group: each SRAM table, the registers of each unit, gated and ungated, the clock tree, clock gates, hold cells, buffers, tie and filler cells, other logic and the spare cells, into `POWER_GROUPS_FILE` (by default `build/layout/power_groups.rst`); with `LAYOUT_DIR=build/layout_quad` it splits revision `quad`'s.

The tools the project needs are the installed `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures, reports and the GDS merge, OpenSTA (`sta`) for reading the hand-off constraints alone, Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every build product and is never committed.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification, with floorplan, clocking and derived budgets |
| doc/interface.rst | ports, registers, tables and the outcome wherever requests meet |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/integration.rst | notes for the chip team, for both revisions |
| runs/ | the table of runs and a record of each run that decided something |
