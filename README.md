# Yeadon-DAP elemental map projector

The projector (`dap_projector`) builds element images of a scanning X-ray fluorescence microprobe while the scan runs. Four 64-bit event links deliver detector events. Each event is calibrated to one of 512 energy channels, checked for pileup and range, weighted by its channel's row of the element matrix and added into its pixel in 16 element images held in eight SRAM macros. Pixels that the scan position has left are read, cleared and streamed out over AXI4-Stream. Tables and the matrix are loaded over AXI4-Lite. The block is built flat in IHP SG13G2 for a 118 MHz core clock and in a 130 MHz grade on the same layout, in an L-shaped outline with 14 SRAM macros, in two revisions: the base revision and revision `quad`, the final RTL drop, which adds a quadratic term to the calibration.

<img src="doc/images/layout.png" width="360" alt="routed base layout">

The picture is the routed base layout of release 1.2 (`make signoff`); doc/images/layout_quad.png is revision `quad`. The notch in the northeast is left empty for the chip's encoder and timing block.

This is release 1.2 (tag v1.2), the commit that adds runs/012-release.rst. It adds a 130 MHz speed grade of both revisions and replaces release 1.1 (commit fc50bf9, tag v1.1) in the same place: the same outline, pins, abstract, macro places and power grid, the same function at the ports and registers outside a core reset, and one clock insertion for both revisions at both grades. Two differences from a strict drop-in are listed under Status: the AXI4-Lite ready outputs lose their `clk_core` timing arcs, and the mean clock arrival moves by up to 49 ps. Each revision is laid out once, for 130 MHz, and that layout is signed off at 118 and at 130 MHz. All four configurations are signed off: `make signoff SIGNOFF_ARGS=--record` in a clean checkout of commit b6b55cd, beside the locked limits, ended in `SIGNOFF PASS` for `dap_projector`, `dap_projector_130`, `dap_projector_quad` and `dap_projector_quad_130`, with every project check passing, and `signoff run --release` on each configuration did too (runs/012-release.rst). The release commit differs from b6b55cd only in documents and in `runs/signoff.csv`, which that run wrote.

## Targets and results

The release 1.2 figures are from the whole run of commit b6b55cd (runs/012-release.rst), and the release 1.1 figures from the whole run of commit 319ffc8 (runs/010-release.rst), which timed 118 MHz only.

| Target | Limit | Base 1.2 | `quad` 1.2 | Base 1.1 | `quad` 1.1 |
|---|---|---|---|---|---|
| Core clock 118 MHz, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | 8.474 ns | setup slack +0.871 ns | +0.865 ns | +0.265 ns | +0.445 ns |
| Core clock 130 MHz, same conditions | 7.692 ns | setup slack +0.089 ns | +0.083 ns | -0.517 ns (not a target then) | -0.337 ns |
| Bus clock, half the core clock | 16.948 ns and 15.384 ns | met (in the setup slack above) | met | met at 16.948 ns | met |
| Hold, 50 ps uncertainty, every corner and mode, both grades | 0 ns | +0.050 ns | +0.044 ns | +0.031 ns | +0.057 ns |
| Power at 118 MHz, typical corner, workload run | 52.4 mW base, 53.5 mW `quad` | 46.3 mW | 48.6 mW | 46.2 mW | 48.0 mW |
| Power at 130 MHz, same | 57.7 mW base, 58.9 mW `quad` | 51.1 mW | 53.5 mW | not run | not run |
| Scan shift, 8 chains | 40 ns (25 MHz) | met, placed and final netlists flushed | met | met | met |
| Port budgets (links 3.8, position 4.2, drain 3.4, AXI4-Lite 6.8 ns), both grades | as listed | met | met | met at 118 MHz | met |
| Mean register arrival, `quad` against base, worst clock and corner | 50 ps | 28 ps | 28 ps | 40 ps | 40 ps |
| Throughput, core cycles per accepted event outside drain slots | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 |
| Link register to image write, lone event | 16 cycles | 12 | 13 | 12 | 13 |
| Synthesized cells | 45,000 (1.5 times the planned 30,000) | 24,325 | 26,843 | 24,215 | 26,721 |
| Die area, frozen outline | 5,168,300 to 5,168,500 um2 | 5,168,427 um2 | 5,168,427 um2 | 5,168,427 um2 | 5,168,427 um2 |
| Utilization of the placeable area, placed | at most 53% | 49.0% | 52.2% | 48.8% | 51.5% |
| Static IR drop per rail, 118 and 130 MHz | 3% | 0.09%, 0.10% | 0.14%, 0.16% | 0.10% | 0.10% |
| Hold repair cells, buffers and delay cells | none set | 594 (144, 450) | 513 (387, 126) | 3,298 | 2,370 |
| Macros | 14 | 14 | 14 | 14 | 14 |
| DRC and LVS (kit decks, no waiver), router markers | 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Coverage, lines and branches | 90% | 99.2%, 98.0% | 99.2%, 98.0% | 99.2%, 98.0% | 99.2%, 98.0% |
| Mutants caught, all and control | 85%, 70% | 100%, 100% | 100%, 100% | 100%, 100% | 96.7%, 100% |

Each grade's figures come from its own sign-off run of the same layout. Release 1.1's 130 MHz figures are sign-off's timing of its layouts at 7.692 ns (runs/011-speed-grade.rst). The drop is measured with the chip's TopMetal2 straps crossing the block's TopMetal1 straps every 100 um, as doc/integration.rst requires. Latency comes from the bench (`test=burst`), and the utilization from the floorplan check on the placed design. Power by group at both grades is in runs/012-release.rst.

## Status

Closed in release 1.2:

- 130 MHz grade: both revisions pass every sign-off check at 7.692 ns on the layouts that pass at 8.474 ns. Rebuilding for the shorter period, with the AXI4-Lite ready gate moved into the bus clock, was enough; no pipeline stage was needed, and the limiting class at 130 MHz is the port class (runs/011-speed-grade.rst). The constraints take the period from each configuration.
- Hold cells: every cell of hold repair is classed by its path (`make hold-classes`). Release 1.1's base held 3,298, not 1,020, most of them padding at global routing for ends that met the margin. The chains are now ordered by clock arrival after the tree, hold repair pads only the ends that miss its margin, and the repair after routing runs twice. What release 1.0's pins add is recorded by class (runs/011-speed-grade.rst).
- Hold margin: +0.050 ns in the base and +0.044 ns in `quad`, at the fast corner in both modes and at both grades, against +0.031 ns in release 1.1; the hold of each grade's run by mode and corner is in runs/012-release.rst.
- Clock insertion: one target for both revisions and both grades (2.90 ns slow, 1.27 ns fast), with trees built from `buf_4` and `buf_8` so that both revisions meet it at every corner; `make clock-agreement` passes at 28 ps.
- Reset gating: the synchronized core reset gates the SRAM enables, `linkN_ready` and `drain_tvalid` on timed paths (doc/design_review.rst, P2).
- Drop-in: `make dropin-compare` against views and layouts built from release 1.1's commit found each revision's abstract equal in outline, pins and obstructions, its timing-model pins equal, and its outline, macro places, pins and grid equal to release 1.1's final DEF (runs/012-release.rst). The hand-off gives each grade its own constraints and sign-off report, and the integration notes give both grades' constraints and the clock insertion figures.
- CI (`make test`) runs the lock, design and bench checks of the 130 MHz base, the lock and design checks of both `quad` configurations, and the early checks of both grades of both revisions; it passed with an empty HOME in a clean checkout of commit 9ddaf74 in 472 s (7.9 minutes).

Open or not run:

- Drop-in, timing-model arcs: `make dropin-compare` fails on 6 of release 1.1's 996 arcs at each corner. The three AXI4-Lite ready outputs no longer have arcs from `clk_core`, because their gate is now a bus register (the path that failed at 130 MHz); their `clk_bus` arcs are unchanged, and no arc was added. The chip's clock balance also moves: the mean register arrival for the chip differs from release 1.1's by up to 49 ps (`clk_core`, fast corner; doc/integration.rst).
- AXI4-Lite ready outputs in a core reset: when the core reset asserts at a core edge between bus edges, the ready outputs fall within that bus cycle through a register's clear pin, on a path that no timing check covers. A bus-timed gate would close them one bus edge later than the testbench allows. The integration notes bar host accesses while the host asserts the core reset (doc/design_review.rst, P3).
- Paths through clear pins in general are timed by no check; where a reset reaches an SRAM enable or a ready or valid output, the gating above makes the output independent of them.
- The rtl check rests 22 compare points of the base (`u_calib.s5_product`) and 65 of `quad` (`u_calib.s5_product`, `s5_quad` and `s6_value`) on random cycles, as in release 1.1.
- Sign-off's rebuilt, levels and faults checks have nothing to judge: no view is committed, the block holds no hardened block and no project fault is listed.
- The SRAM class of hold cells, which release 1.0's pins raise against the pin placer's, was not traced to its cause, and the SRAM tree's lead is set at the slow corner only.
- The register-by-register comparison of gated registers with release 1.0's source ran in a scratch simulation for three units only (release 1.1), and an image output register whose read is dropped keeps its older value (P1); neither changed in this release.
- The handed-off constraints, like the block's own, source the sign-off tool's SDC helper for the budgets' reference register; a chip flow without it must refer the budgets to the mean arrival by hand (doc/integration.rst).
- Metal density is not checked and no metal fill is added; the chip's fill run covers the block (doc/integration.rst).
- The SRAMs' fast view is characterized at -55 C against the cells' -40 C.
- A timestamp that wraps while an image row goes unscrubbed for 2^31 ticks is a known limit (doc/design_review.rst, S6).

## Building and testing

The test command, which CI runs, is

    make test

It runs sign-off's lock, design, bench, coverage and mutant checks of the 118 MHz base, the lock, design and bench checks of the 130 MHz base and the lock and design checks of both `quad` configurations, the four-state reset check, the flow through detailed placement with its placement checks, equivalence of the placed netlist with the RTL, the early constraint check of both grades on the placed base and `quad` designs, the floorplan target check and the scan shift simulation of the placed netlist. `make layout` builds the routed base design and its GDS in `build/layout`, and `make quad-layout` revision `quad` in `build/layout_quad`; both are built for 130 MHz (`CORE_PERIOD` 7.692 ns). `make signoff` rebuilds both revisions and runs the project's own checks and the whole sign-off of each revision at both grades, the two grades of a layout side by side in `build/signoff/dap_projector`, `dap_projector_130`, `quad` and `quad_130`, and then `make clock-agreement`, which fails when the revisions' mean register arrivals differ by more than 50 ps at any corner. After it, `make handoff` writes the views for the chip (GDS, LEF, Liberty and SPEF of each corner, netlist, each grade's constraints and sign-off report, shift constraints) of both revisions into `build/handoff` and checks them, and `make integration-figures` renews the measured tables of the integration notes. `make dropin-compare DROPIN_BUILD=<folder>` compares both revisions' views and final DEFs with those of an earlier release's build folder. `make base-layers BASE_LAYERS_AFTER=<gds>` compares every layer that is not metal or via, Cont and the front end included, flattened, between `BASE_LAYERS_BEFORE` (by default `build/layout/final.gds`) and the GDS after a metal-only change, and fails on any difference, on a layer that the kit does not define, or on a layer that only one file holds. `make base-layers-fault` runs it on copies of `BASE_LAYERS_BEFORE` with one standard cell moved by one site and with a shape on an undefined layer, which must fail, and with one Metal2 shape added, which must pass. `make path-classes` lists the setup endpoints within a slack of the final layout by class of path, and `make hold-classes` classes the cells of hold repair by the path through each. `make reset-paths` times the paths from each synchronized reset through the clear pins of its registers at both grades, setup at the slow corner and hold at the fast, and lists the worst by class of endpoint without failing on a miss (runs/013-reset-paths.rst); `make reset-paths-fault` checks that it finds no synchronizer under the shift constraints. `make power-groups` splits the power of a sign-off run (folder `POWER_SIGNOFF_DIR`, by default `build/signoff/dap_projector`) by group: each SRAM table, the registers of each unit, gated and ungated, the clock tree, clock gates, hold cells, buffers, tie and filler cells and other logic, into `POWER_GROUPS_FILE` (by default `build/layout/power_groups.rst`); with `LAYOUT_DIR=build/layout_quad` it splits revision `quad`'s.

The tools the project needs are the installed `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures, reports and the GDS merge, Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every build product and is never committed.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification, with floorplan, clocking and derived budgets |
| doc/interface.rst | ports, registers, tables and the outcome wherever requests meet |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/integration.rst | notes for the chip team, for both revisions |
| runs/ | the table of runs and a record of each run that decided something |
