# Yeadon-DAP elemental map projector

The projector (`dap_projector`) builds element images of a scanning X-ray fluorescence microprobe while the scan runs. Four 64-bit event links deliver detector events. Each event is calibrated to one of 512 energy channels, checked for pileup and range, weighted by its channel's row of the element matrix and added into its pixel in 16 element images held in eight SRAM macros. Pixels that the scan position has left are read, cleared and streamed out over AXI4-Stream. Tables and the matrix are loaded over AXI4-Lite. The block is built flat in IHP SG13G2 for a 118 MHz core clock and in a 130 MHz grade on the same layout, in an L-shaped outline with 14 SRAM macros, in two revisions: the base revision and revision `quad`, the final RTL drop, which adds a quadratic term to the calibration.

<img src="doc/images/layout.png" width="360" alt="routed base layout of release 1.5">

The picture is the routed base layout of release 1.5, with the spare cells in white (`make layout`); doc/images/layout_quad.png is revision `quad`, and doc/images/layout_eco.png and layout_eco_quad.png show release 1.4's metal-only change on release 1.3's layouts. The notch in the northeast is left empty for the chip's encoder and timing block.

This is release 1.5, the commit that adds runs/022-release.rst: the next tapeout of all layers of both revisions. The source now holds release 1.4's metal-only change (`reset_gates`), and design review row P3, which no change in the metal layers could close, is closed in the base layers. The core reset reaches the AXI4-Lite port and the control registers through a latch on `clk_bus`, so the ready outputs close on paths that sign-off times whichever core edge the reset asserts at, and the host may now access the block while it asserts the core reset (runs/021-port-reset.rst). The spare rule also holds the nets that a late control fix needs within reach of the clusters. The chip receives the release 1.5 layouts of both revisions, each a drop-in replacement for release 1.4's changed layout of its revision: the same outline, pins, abstract, obstructions, macro places, power grid and timing-model pins and arcs, with new cell places, clock trees and the same spare places. All four configurations are signed off: `make signoff SIGNOFF_ARGS=--record` in a clean checkout of commit 58ccd58, beside the locked limits, ended in `SIGNOFF PASS` for each revision at each grade, with every project check passing, and `signoff run --release` on each of the four did too (runs/022-release.rst). The release commit differs from 58ccd58 in documents, the two layout pictures, `runs/signoff.csv`, which that run wrote, the integration figures, which `make integration-figures` wrote from that run, and the metal-only stage's equivalence (`flow/eco_netlist.py`, `flow/metal_eco.mk`), none of which `make signoff` calls.

## Releases

| Release | Commit | Content |
|---|---|---|
| 1.0 | 9361de2 | both revisions at 118 MHz, with the hand-off views |
| 1.1 | fc50bf9 | power recovery by clock gating and clock tree estimates, one clock insertion for both revisions |
| 1.2 | efbb7c6 | the 130 MHz speed grade on the same layouts, hold cells classed and reduced |
| 1.3 | 1af2920 | spare cells, the metal-only change stage, plain hand-off constraints |
| 1.4 | 860d738 | the metal-only change `reset_gates` on both revisions: reset gating of the control registers |
| 1.5 | the commit that adds runs/022-release.rst | both revisions from a source that holds `reset_gates`, with the port reset that closes row P3 |

Each release is named by its commit. The repository holds no tags. Each release builds from its own commit with the tools named in tools/README.rst.

## Targets and results

The release 1.5 figures are from the whole run of commit 58ccd58 (runs/022-release.rst), and the release 1.4 figures from the sign-off of its changed layouts in the whole run of commit 8fab3c2 (runs/020-release.rst). Each grade's figures come from its own sign-off run of the same layout.

| Target | Limit | Base 1.5 | `quad` 1.5 | Base 1.4 | `quad` 1.4 |
|---|---|---|---|---|---|
| Core clock 118 MHz, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | 8.474 ns | met; sign-off's worst setup slack 0.000 ns (the latch), registers +0.842 ns | met; 0.000 ns, registers +0.833 ns | setup slack +0.996 ns | +0.854 ns |
| Core clock 130 MHz, same conditions | 7.692 ns | met; 0.000 ns (the latch), registers +0.060 ns | met; 0.000 ns, registers +0.051 ns | setup slack +0.214 ns | +0.072 ns |
| Bus clock, half the core clock | 16.948 ns and 15.384 ns | met | met | met | met |
| Hold, 50 ps uncertainty, every corner and mode, both grades | 0 ns | +0.048 ns | +0.045 ns | +0.048 ns | +0.046 ns |
| Power at 118 MHz, typical corner, workload run | 52.4 mW base, 53.5 mW `quad` | 46.8 mW | 48.6 mW | 46.7 mW | 48.5 mW |
| Power at 130 MHz, same | 57.7 mW base, 58.9 mW `quad` | 51.5 mW | 53.6 mW | 51.4 mW | 53.5 mW |
| Scan shift, 8 chains | 40 ns (25 MHz) | met, placed and final netlists flushed | met | met | met |
| Port budgets (links 3.8, position 4.2, drain 3.4, AXI4-Lite 6.8 ns), both grades | as listed | met | met | met | met |
| Mean register arrival, `quad` against base, worst clock and corner | 50 ps | 34 ps | 34 ps | 23 ps | 23 ps |
| Throughput, core cycles per accepted event outside drain slots | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 |
| Link register to image write, lone event | 16 cycles | 12 | 13 | 12 | 13 |
| Synthesized cells | 45,000 (1.5 times the planned 30,000) | 24,121 | 27,100 | 24,325 | 26,843 |
| Spare cells, with their tie cells | about 2% of the base's cells | 492 (none taken), 205 | 492 (none taken), 205 | 492 (23 taken), 205 | 492 (21 taken), 205 |
| Die area, frozen outline | 5,168,300 to 5,168,500 um2 | 5,168,427 um2 | 5,168,427 um2 | 5,168,427 um2 | 5,168,427 um2 |
| Utilization of the placeable area, placed, spares included | at most 53% | 49.6% (0.6% spares) | 52.4% (0.6% spares) | 49.5% (0.6% spares) | 52.7% (0.6% spares) |
| Static IR drop per rail, 118 and 130 MHz | 3% | 0.09%, 0.10% | 0.11%, 0.12% | 0.11%, 0.12% | 0.10%, 0.11% |
| Hold repair cells, buffers and delay cells | none set | 754 (244, 510) | 287 (180, 107) | 279 (162, 117) | 921 (228, 693) |
| Macros | 14 | 14 | 14 | 14 | 14 |
| DRC and LVS (kit decks, no waiver), router markers | 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Coverage, lines and branches | 90% | 99.3%, 97.8% | 99.3%, 97.8% | 99.2%, 98.0% | 99.3%, 98.1% |
| Mutants caught, all and control | 85%, 70% | 100%, 100% | 97%, 100% at both grades | 100%, 100% | 97% at 130 MHz, 100% at 118 MHz; 100% |

Sign-off's worst setup slack is now, at every grade and in both revisions, that of the data pin of the latch `u_port_reset`: a reset launched at a bus edge arrives while the latch is open and borrows from it, so its slack is zero by construction, and the path goes on to the ready outputs, which meet by more than 5.8 ns at 130 MHz. The register figures are the worst register setup slack in the flow's own timing of the final layouts, which gives +0.962, +0.180, +0.837 and +0.055 ns for release 1.4's changed layouts. The base's register slack is 0.12 ns lower at both grades than release 1.4's: its worst path still runs from `pos_pixel` into `u_image_ctrl.jump_end`, and the new clock tree reaches that register 0.47 ns before the mean arrival from which the 4.2 ns input budget counts, against 0.26 ns in release 1.4. The base's hold cells rise from 279 to 754 because 382 of them (15 in release 1.3) now lie on the paths into the image macros' `A_DIN` pins, whose hold before repair sits close to the repair's margin and moves with a few picoseconds of SRAM clock (runs/014-sram-hold-cells.rst); `quad`, which had 304 there, has none, and hold meets by 0.048 and 0.045 ns. The revisions' mean arrivals lie 34 ps apart against 23 ps, `quad`'s `clk_core` at the fast corner being the later. Power rises by 0.1 mW. Branch coverage is 0.2 points lower, because the test-mode arm of the port reset's multiplexer is not reached by the bench, like the synchronizers'. `quad`'s surviving mutant is the known one of `IDLE_LIMIT`, now drawn at both grades. The drop is measured with the chip's TopMetal2 straps crossing the block's TopMetal1 straps every 100 um, as doc/integration.rst requires. Latency comes from the bench (`test=burst`), and the utilization from the floorplan check on the placed design.

## Spare cells and metal-only changes

Both revisions carry 41 clusters of 12 spare cells at the same places, unchanged since release 1.3: two inverters, NAND2, NOR2, AOI21, OAI21, AOI22, a multiplexer, XOR2, two buffers and the scan flop with reset that every register uses, with four low and one high tie cell. Clusters lie every 180 um along the lanes between and beside the macro columns, every 300 um along the west and east strips, one beside `u_last`, and two per macro width in each channel, so that every register lies within 250 um of a cluster. Every spare input is tied within its cluster, and the spares are fixed before global placement and kept out of the chains and of every repair.

Release 1.4's change carried the synchronized bus reset from the slave to `u_regs` over three spare buffers, on wires of up to 829.8 um in the base and 1,121.3 um in `quad`. The plan therefore adds a rule for the nets that a late control fix needs (doc/plan.rst, "Spare cells"): each synchronized reset, the port reset, the access request and the decode of the control registers must load every unit that the rule names, and the cluster nearest each of their loads must lie within 180 um, the lane pitch, of a pin of the net's tree, so that a fix taps the net over a short wire. The floorplan check holds both rules and fails on damaged copies. Both revisions meet the new rule where the spares stand, so the spares did not move: the farthest figure is 158.5 um in the base and 92.7 um in `quad`, both for the core reset, and the bus reset, the port reset, the access request and the decode lie within 88.9 um of the clusters of their loads. The farthest register lies 200.8 um from a cluster in the base and 200.4 um in `quad` (`u_image[k]`).

`make metal-eco ECO=NAME [ECO_REVISION=quad]` takes an RTL patch `eco/metal/NAME.patch` and the gate-level change `eco/metal/NAME.gates` (`NAME_quad.gates` for `quad`), maps each new gate to the nearest free spare of its function, or of a named cluster, and routes the changed nets again in Metal1 to Metal5 with no cell added, moved or resized; `metal-eco-timing`, `metal-eco-eq`, `metal-eco-base-layers`, `metal-eco-reset-paths` and `metal-eco-signoff` check it (eco/metal/README.rst). The stage was qualified again on the release 1.5 layouts with a trial that is not delivered, `flush_gate`, which passes `cmd_flush` to the image controller only while the bus reset is inactive (`make eco-trial`, runs/021-port-reset.rst):

| Check | Base | `quad` |
|---|---|---|
| Spares taken, left | 1 multiplexer, 491 of 492 | 1 multiplexer, 491 of 492 |
| Longest new net (release 1.4's change) | 127.1 um (829.8 um) | 102.6 um (1,121.3 um) |
| Layers below Metal1 against the release layout | equal | equal |
| Equivalence of the changed netlist with the patched source, through the placed netlist | equivalent | equivalent |
| Changed paths, setup at 130 and 118 MHz, hold | +2.729, +3.511, +0.160 ns | +2.854, +3.636, +0.092 ns |
| Routing after the change | 0 DRC, 0 antenna | 0 DRC, 0 antenna |

## The change of release 1.5

The source takes `eco/metal/reset_gates.patch` and the testbench its cases as release 1.4 delivered them, and the synthesized netlists of both revisions were proved equivalent to release 1.4's patched source before any other change. Row P3 is then closed in the base layers (doc/plan.rst, "Clocks, resets and modes"). A latch `u_port_reset` on `clk_bus` (the kit's `sg13g2_dlhq_1`), open while `clk_bus` is high, passes the synchronized core reset to the slave's ready gate and to every clear pin of `ctrl_regs`. A reset that asserts at a bus edge passes at once and borrows from the latch, and one that asserts between bus edges waits for the next bus edge, so the ready outputs close on a path of a whole bus period, and `ctrl_regs` enters reset no earlier than they do. A transfer that completes at the edge where the reset reaches the port is answered with SLVERR at once. In shift mode `test_mode` bypasses the latch. A fresh review by cases found no fault in the design; its one finding (row P9) was that the kit's simulation model of the latch, which changes its output in the step of the opening edge, let the bench see what silicon never does, so the project's simulator runs take an own model of the latch.

| Figure on the release layouts (ns) | Base 118 MHz | Base 130 MHz | `quad` 118 MHz | `quad` 130 MHz |
|---|---|---|---|---|
| Time borrowed by the latch | 1.390 | 1.390 | 1.280 | 1.280 |
| Latch hold at its closing edge, fast corner | +0.146 | +0.146 | +0.110 | +0.110 |
| Ready outputs from the latch, setup (reset paths, clear arcs timed) | +6.67 | +5.11 | +6.01 | +4.45 |
| Recovery of the 410 clear pins behind the latch, slow corner | +2.241 | +1.459 | +2.571 | +1.789 |
| Removal of the same, fast corner | +0.308 | +0.308 | +0.361 | +0.361 |
| Worst path from the core reset through a clear pin to a ready output, release 1.4 | -0.97 | -1.76 | -2.20 | -2.98 |

The unknown-value reset test's ready_p3 check passes on the new source and final netlists of both revisions in the bench's four reset runs, and fails alone on release 1.4's source in both revisions.

## Status

Closed in release 1.5:

- Design review P3: the ready outputs close on timed paths at any core edge, and no transfer is taken while the logic behind the port is in reset (figures above, `make port-reset`, runs/021-port-reset.rst). The integration notes no longer bar host accesses while the core reset is asserted.
- Design review P9, the review's finding on the latch's simulation model: the bench takes the own model, and `make bench-random-start` runs the reset runs from random starts in two states, which fail with the kit's model.
- Release 1.4's long wires: the spare rule holds the control nets within 180 um of the clusters of their loads, and the trial change's longest new wire is 127.1 um in the base and 102.6 um in `quad`.
- Registers that release 1.4's unknown-value runs never made unknown: with events in flight in `reset_core` and `reset_both`, the `quad` lane sums and the image stage stamps are made unknown and shown harmless, except `quad`'s `s9_stamp`, which no run reaches. `u_merge.slot_*`, `quad`'s `weight_q` and the bus reset's late `u_regs` fields cannot be made unknown, because a reset path that meets shuts their clock gate at the capture edge (runs/021-port-reset.rst).
- Drop-in: against the views and final DEFs of release 1.4's changed layouts, both revisions' outline, pins, abstract, obstructions, timing-model pins and 990 arcs at each corner, macro places and grid are equal (`make dropin-compare`), and the 492 spare and 205 tie cells stand at the same places, with the 23 and 21 spares that release 1.4's change took free again (`make dropin-spares`). The largest arc changes are the scan outputs (+1.71 ns on the base's `scan_out[4]` at the slow corner), the `clk_bus` minimum period (3.52 to 5.16 ns in the base and 3.54 to 5.74 ns in `quad`, slow corner) and the ready outputs (up to +1.30 ns); `make dropin-arcs` gives every port at every corner. The chip's mean register arrival moved by at most 29 ps against release 1.4's (`clk_bus` slow, `clk_core` fast), and the revisions agree within 34 ps (`make clock-agreement`). doc/integration.rst, "Drop-in against an earlier release", gives these for the chip team.
- Equivalence: each routed netlist is proved against its placed netlist, which is proved against the source, because the direct proof of `quad`'s routed netlist against the source left the quadratic term's product undecided after 1,200 s and 3,600 s; a metal-only change is proved the same way through the placed netlist.
- CI (`make test`) passed with an empty HOME in a clean checkout of commit e8895c0 (whose tree differs from the release commit only in the README and the run records) in 729 s.

Open or not run:

- The metal-only trial's sign-off, reset paths and simulation on its patched source were not run; the trial is not delivered.
- The unknown-value reset test never makes `quad`'s `s9_stamp` unknown, so it is not shown harmless, and `u_merge.slot_*`, `quad`'s `weight_q` and the bus reset's late `u_regs` fields cannot be made unknown, because a timed reset path shuts their clock gate first.
- The review by cases did not time a layout or simulate with delays from one.
- The base's hold cells (754, 382 of them on the image macros' `A_DIN` pins) and the 0.12 ns lower register setup slack of the base are as described above; neither is traced further. A memory clock lead of 1.25 ns removed the SRAM class of hold cells in a trial of the base (runs/014-sram-hold-cells.rst), and was not tried here.
- Reset paths through clear pins still miss setup in most classes of the core reset and of the port reset at 130 MHz, at registers that a reset also clears and that their own clear holds, as before; the unknown-value test finds no output unknown or wrong from them.
- The unknown-value test judges the source with Verilog's semantics, in which an unknown condition takes the else branch.
- The rtl check rests 22 compare points of the base and 65 of `quad` (`u_calib.s5_product` and its neighbours) on random cycles, as before.
- Sign-off's rebuilt, levels and faults checks have nothing to judge: no view is committed, the block holds no hardened block and no project fault is listed.
- The register-by-register comparison of gated registers with release 1.0's source ran for three units only (release 1.1), and an image output register whose read is dropped keeps its older value (P1).
- Metal density is not checked and no metal fill is added; the chip's fill run covers the block (doc/integration.rst).
- The SRAMs' fast view is characterized at -55 C against the cells' -40 C.
- A timestamp that wraps while an image row goes unscrubbed for 2^31 ticks is a known limit (doc/design_review.rst, S6).

## Building and testing

The test command, which CI runs, is

    make test

It runs sign-off's lock, design, bench, coverage and mutant checks of the 118 MHz base, the lock, design and bench checks of the 130 MHz base and the lock and design checks of both `quad` configurations, the four-state reset check, the flow through detailed placement with its placement checks, equivalence of the placed netlist with the RTL, the early constraint check of both grades on the placed base and `quad` designs, the floorplan target check with its spare cells and control nets (and five damaged copies, which must fail), the scan shift simulation of the placed netlist, and the unknown-value reset test on the source of both revisions in the bench's four reset runs from the saved inputs, with release 1.4's source, which must fail the ready_p3 check alone. `make layout` builds the routed base design and its GDS in `build/layout`, and `make quad-layout` revision `quad` in `build/layout_quad`; both are built for 130 MHz (`CORE_PERIOD` 7.692 ns). `make signoff` rebuilds both revisions and runs the project's own checks: the four-state and scan shift runs of the placed and final netlists, the floorplan check, equivalence of each placed netlist with the RTL and of each routed netlist with its placed one, `make port-reset` on both revisions with its fault run, `make clock-agreement`, which fails when the revisions' mean register arrivals differ by more than 50 ps at any corner, and `make reset-x-checks` (the unknown-value reset test on the source and final netlists of both revisions, release 1.4's source, the check that the saved test inputs equal the layouts', and the test's own faults). It then runs the whole sign-off of the four configurations side by side in `build/signoff/dap_projector`, `dap_projector_130`, `quad` and `quad_130`. After it, `make handoff` writes the views for the chip (GDS, LEF, Liberty and SPEF of each corner, netlist, each grade's constraints as plain SDC for each corner, each grade's sign-off report, shift constraints) of both layouts into `build/handoff` and checks them, the constraints in OpenSTA alone against the block's own port slacks, and `make integration-figures` renews the measured tables of the integration notes. `make dropin-compare DROPIN_BUILD=<folder>` compares both revisions' views and final DEFs with those of an earlier release's build folder, `DROPIN_LAYOUT_base` and `DROPIN_LAYOUT_quad` name its layouts where the chip holds a metal-only change's, `DROPIN_OPTIONS="--without spares"` leaves the spares out, `make dropin-spares` states how the spare cells changed, `make dropin-arcs` prints the largest change of each port's timing-model arcs at each corner, and `make clock-agreement CLOCK_AGAINST="<base folder> <quad folder>"` sets the chip's mean register arrival beside an earlier release's (doc/integration.rst, "Drop-in against an earlier release"). `make port-reset` times the port reset's latch, the ready outputs behind it and the recovery and removal of its clear pins at both grades and fails on a miss, and `make reset-paths` times the paths from each synchronized reset and from the latch through the clear pins at both grades and lists the worst by class of endpoint without failing on a miss (runs/013-reset-paths.rst). `make bench-random-start` runs the reset runs of the bench from random starts in two states. `make base-layers BASE_LAYERS_AFTER=<gds>` compares every layer that is not metal or via between `BASE_LAYERS_BEFORE` (by default `build/layout/final.gds`) and the GDS after a metal-only change, and `make base-layers-fault` shows it failing. `make path-classes` lists the setup endpoints within a slack of the final layout by class of path, and `make hold-classes` classes the cells of hold repair by the path through each. `make metal-eco ECO=NAME` and its companions make and check a metal-only change (section above), `make eco-trial` makes and checks the trial on both revisions, `make metal-eco-faults` shows the stage refusing four bad changes, and `make eco-pictures` draws changed layouts. `make reset-x` runs the unknown-value reset test (doc/plan.rst, "Unknown-value reset test"), and `make reset-x-fault` shows it failing on broken inputs. `make power-groups` splits the power of a sign-off run (folder `POWER_SIGNOFF_DIR`, by default `build/signoff/dap_projector`) by group into `POWER_GROUPS_FILE` (by default `build/layout/power_groups.rst`); with `LAYOUT_DIR=build/layout_quad` it splits revision `quad`'s.

The tools the project needs are the installed `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures, reports and the GDS merge, OpenSTA (`sta`) for reading the hand-off constraints alone, Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every build product and is never committed.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification, with floorplan, clocking and derived budgets |
| doc/interface.rst | ports, registers, tables and the outcome wherever requests meet |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/integration.rst | notes for the chip team, for both revisions |
| runs/ | the table of runs and a record of each run that decided something |
