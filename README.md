# Yeadon-DAP elemental map projector

The projector (`dap_projector`) builds element images of a scanning X-ray fluorescence microprobe while the scan runs. Four 64-bit event links deliver detector events. Each event is calibrated to one of 512 energy channels, checked for pileup and range, weighted by its channel's row of the element matrix and added into its pixel in 16 element images held in eight SRAM macros. Pixels that the scan position has left are read, cleared and streamed out over AXI4-Stream. Tables and the matrix are loaded over AXI4-Lite. The block is built flat in IHP SG13G2 for a 118 MHz core clock and in a 130 MHz grade on the same layout, in an L-shaped outline with 14 SRAM macros, in two revisions: the base revision and revision `quad`, the final RTL drop, which adds a quadratic term to the calibration.

<img src="doc/images/layout_eco.png" width="360" alt="routed base layout with the metal-only change">

The picture is the routed base layout of release 1.4, with the spares that its metal-only change takes in red and the wires of the change in yellow (`make eco-pictures`); doc/images/layout_eco_quad.png is revision `quad`, and doc/images/layout.png the base as release 1.3 left it, with the spare cells in white. The notch in the northeast is left empty for the chip's encoder and timing block.

This is release 1.4, the commit that adds runs/020-release.rst. It delivers the block's first late change, made in the metal and via layers alone on the release 1.3 layouts of both revisions, with the spare cells (`reset_gates`, runs/019-reset-gates.rst). A bus reset that meets an access can no longer start a command, a table request or a settings write that the host did not make, and an access that a core reset meets is answered with SLVERR at the next bus edge, whatever the registers that the resets clear do in that cycle. The chip receives the changed layouts of both revisions. Each replaces release 1.3's layout of its revision in the same place: the same outline, pins, abstract, macro places, power grid, spare places and clock tree, and the same timing-model pins and arcs. The RTL, the scripts and the layouts of release 1.3 stay as they are, and `make` rebuilds them and the change on them. All eight configurations are signed off: `make signoff SIGNOFF_ARGS=--record` in a clean checkout of commit 8fab3c2, beside the locked limits, ended in `SIGNOFF PASS` for the four release 1.3 configurations and for the four configurations of the changed layouts, with every project check passing, and `signoff run --release` on each of the eight did too (runs/020-release.rst). The release commit differs from 8fab3c2 in documents, the pictures of the changed layouts, `runs/signoff.csv`, which that run wrote, and the integration figures' script and its make target, none of which `make signoff` calls.

## Releases

| Release | Commit | Content |
|---|---|---|
| 1.0 | 9361de2 | both revisions at 118 MHz, with the hand-off views |
| 1.1 | fc50bf9 | power recovery by clock gating and clock tree estimates, one clock insertion for both revisions |
| 1.2 | efbb7c6 | the 130 MHz speed grade on the same layouts, hold cells classed and reduced |
| 1.3 | 1af2920 | spare cells, the metal-only change stage, plain hand-off constraints |
| 1.4 | the commit that adds runs/020-release.rst | the metal-only change `reset_gates` on both revisions: reset gating of the control registers |

Each release is named by its commit. The repository holds no tags. Each release builds from its own commit with the tools named in tools/README.rst.

## Targets and results

The release 1.4 figures are from the sign-off of the changed layouts in the whole run of commit 8fab3c2, and the release 1.3 figures from the whole run of commit df2a705 (runs/018-release.rst), which the release configurations of commit 8fab3c2's run gave again to the last digit (runs/020-release.rst). Each grade's figures come from its own sign-off run of the same layout.

| Target | Limit | Base 1.4 | `quad` 1.4 | Base 1.3 | `quad` 1.3 |
|---|---|---|---|---|---|
| Core clock 118 MHz, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | 8.474 ns | setup slack +0.996 ns | +0.854 ns | +0.997 ns | +0.850 ns |
| Core clock 130 MHz, same conditions | 7.692 ns | setup slack +0.214 ns | +0.072 ns | +0.215 ns | +0.068 ns |
| Bus clock, half the core clock | 16.948 ns and 15.384 ns | met (in the setup slack above) | met | met | met |
| Hold, 50 ps uncertainty, every corner and mode, both grades | 0 ns | +0.048 ns | +0.046 ns | +0.048 ns | +0.045 ns |
| Power at 118 MHz, typical corner, workload run | 52.4 mW base, 53.5 mW `quad` | 46.7 mW | 48.5 mW | 46.7 mW | 48.5 mW |
| Power at 130 MHz, same | 57.7 mW base, 58.9 mW `quad` | 51.4 mW | 53.5 mW | 51.4 mW | 53.5 mW |
| Scan shift, 8 chains | 40 ns (25 MHz) | met, final netlists flushed | met | met, placed and final netlists flushed | met |
| Port budgets (links 3.8, position 4.2, drain 3.4, AXI4-Lite 6.8 ns), both grades | as listed | met | met | met | met |
| Mean register arrival, `quad` against base, worst clock and corner | 50 ps | 23 ps | 23 ps | 22 ps | 22 ps |
| Throughput, core cycles per accepted event outside drain slots | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 |
| Link register to image write, lone event | 16 cycles | 12 | 13 | 12 | 13 |
| Synthesized cells | 45,000 (1.5 times the planned 30,000) | 24,325 | 26,843 | 24,325 | 26,843 |
| Spare cells, with their tie cells | about 2% of the base's cells | 492 (23 taken), 205 | 492 (21 taken), 205 | 492, 205 | 492, 205 |
| Die area, frozen outline | 5,168,300 to 5,168,500 um2 | 5,168,427 um2 | 5,168,427 um2 | 5,168,427 um2 | 5,168,427 um2 |
| Utilization of the placeable area, placed, spares included | at most 53% | 49.5% (0.6% spares) | 52.7% (0.6% spares) | 49.5% (0.6% spares) | 52.7% (0.6% spares) |
| Static IR drop per rail, 118 and 130 MHz | 3% | 0.11%, 0.12% | 0.10%, 0.11% | 0.11%, 0.12% | 0.10%, 0.11% |
| Hold repair cells, buffers and delay cells | none set | 279 (162, 117) | 921 (228, 693) | 279 (162, 117) | 921 (228, 693) |
| Macros | 14 | 14 | 14 | 14 | 14 |
| DRC and LVS (kit decks, no waiver), router markers | 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Coverage, lines and branches | 90% | 99.2%, 98.0% | 99.3%, 98.1% | 99.2%, 98.0% | 99.2%, 98.0% |
| Mutants caught, all and control | 85%, 70% | 100%, 100% | 97% at 130 MHz, 100% at 118 MHz; 100% | 100%, 100% | 100%, 100% |

The changed layouts keep release 1.3's cells, so their synthesized cells, utilization and hold cells are release 1.3's; the patched source synthesizes to 24,223 and 26,906 cells for the equivalence check and the gate-level simulation. Coverage and mutants of release 1.4 are those of the patched source with the patched testbench. The drop is measured with the chip's TopMetal2 straps crossing the block's TopMetal1 straps every 100 um, as doc/integration.rst requires. Latency comes from the bench (`test=burst`), and the utilization from the floorplan check on the placed design. Power by group of release 1.3 at both grades is in runs/018-release.rst.

## Spare cells and metal-only changes

Both revisions carry 41 clusters of 12 spare cells at the same places: two inverters, NAND2, NOR2, AOI21, OAI21, AOI22, a multiplexer, XOR2, two buffers and the scan flop with reset that every register uses, with four low and one high tie cell. Clusters lie every 180 um along the lanes between and beside the macro columns, every 300 um along the west and east strips, one beside `u_last`, and two per macro width in each channel, so that every register lies within 250 um of a cluster (the farthest at 202.5 um, a link register of `quad`). Every spare input is tied within its cluster, at most eight to a tie cell, the flop's reset is tied inactive and its clock is tied too, and every output is open. The spares are fixed before global placement and kept out of the chains and of every repair, and the floorplan check holds their count, mix, places, ties and reach. The plan derives the mix and the rule (doc/plan.rst, "Spare cells").

`make metal-eco ECO=NAME [ECO_REVISION=quad]` takes an RTL patch `eco/metal/NAME.patch` and the gate-level change `eco/metal/NAME.gates` (`NAME_quad.gates` for `quad`) that implements it, maps each new gate to the nearest free spare of its function, or of a named cluster, clocks a new register from the nearest ungated leaf of its clock, and routes the changed nets again in Metal1 to Metal5 with no cell added, moved or resized. `make metal-eco-timing`, `metal-eco-eq`, `metal-eco-base-layers`, `metal-eco-reset-paths` and `metal-eco-signoff` give its timing at both grades, equivalence with the patched RTL, the comparison of every layer below Metal1 with the layout before, its reset paths through clear pins and its sign-off (`signoff/dap_projector_eco.toml` and `dap_projector_eco_130.toml`, with the revision's limits, the patched testbench and a frozen table). The stage was qualified on a trial change (runs/017-metal-eco-trial.rst).

## The change of release 1.4

Design review rows P4 to P8 found that the registers which the resets clear through their clear pins change late in the cycle in which a reset asserts, on paths that timing does not check, so that a bus reset during an access could start a command that the host never wrote, write part of a setting, or leave the control registers waiting for an access that never comes, and a core reset could let an accepted access be answered OKAY. The change, `reset_gates`, takes each synchronized reset as data to the registers that it must hold:

| Register | From the first core edge after the reset asserts | Spares, base and `quad` |
|---|---|---|
| the five command registers | 0 while the bus reset is asserted | 9, 9 |
| `host_req` | may fall, may not rise, while the bus reset is asserted | 2, 2 |
| the access state of `u_regs` | IDLE from IDLE or DONE while the bus reset is asserted | 5, 5 |
| the clock gate of the access fields (settings, table request fields, `access_error`, `access_rdata`) | closed while the bus reset is asserted | 2, 2 |
| the slave's view of `core_active` | 0 while the core reset is asserted | 2, 1 |
| buffers carrying the bus reset from the slave to `u_regs` | | 3, 3 |

It takes 23 spares in the base (clusters 12, 18, 19, 20 and 33) and 21 in `quad` (12, 18, 21, 23, 24 and 40), which leaves 469 and 471 of 492 free (at least 3 in every cluster), and the longest new wire is 829.8 um in the base and 1,121.3 um in `quad`. Every layer below Metal1 of each changed GDS equals release 1.3's, each changed netlist is equivalent to the patched source, and no cell, place, clock tree net, supply shape or pin changed. The AXI4-Lite ready outputs (row P3) cannot be closed in the metal layers at 130 MHz: an attempt on spare cells missed by 1.71 ns in the base and 2.12 ns in `quad`, because the flop, the ready gate and the port buffer that any such gate needs take 0.77 ns against 0.50 ns left by the port budget, so row P3 stays open with its base-layer fix written down (runs/019-reset-gates.rst).

## Status

Closed in release 1.4:

- Design review P4: a bus reset during a write can no longer start a command that the host never wrote. The command registers, the access state, the raising of `host_req` and the clock gate of the access fields take the synchronized bus reset at their own inputs, on paths that meet by 2.0 ns or more at 130 MHz (runs/019-reset-gates.rst). The integration notes no longer bar a bus reset during an access.
- Design review P5 to P8, found by a review of the change by cases from the requirements, the specification and the change alone: a hang that the first form of the change caused (P5), a settings write that took effect in part (P6), a split of the access state's bits (P7) and an access answered OKAY or late after a core reset (P8). Each was fixed before release, and the review's cases were run again on the delivered change with no fault.
- Unknown-value reset test: the bench's new run `test=reset_access` asserts each reset and both in each core cycle of a read and a write, and the test makes unknown whatever the timer finds that the paths through clear pins leave unsettled. Release 1.3's source fails its command check in both revisions, and the changed source and final netlists pass every check but row P3's. The registers of the reset-path record's `other register` and `clock gate` classes that the runs made unknown are named in run record 019, with those that the runs do not show harmless.
- Row P2: the kit's SRAM Liberty checks address, data and mask pins only while the macro is enabled, and the gated enable is checked every cycle.
- Drop-in: the changed layouts' views and DEFs equal release 1.3's in outline, pins, abstract, obstructions, timing-model pins and arcs, macro places, grid and spare places, and the spares taken are exactly those that the change reports. `make dropin-compare` ran against the views and final DEFs of release 1.3's whole run, and a copy with one spare moved by one site failed (runs/020-release.rst). `make clock-agreement` passes on the changed layouts at 23 ps, and the chip's mean register arrival moved by at most 3 ps from release 1.3's (`clk_core`, slow corner).
- CI (`make test`) passed with an empty HOME in a clean checkout of commit 8fab3c2 in 595 s, the change's testbench and unknown-value test included.

Open or not run:

- Design review P3: a core reset that asserts between bus edges still drops the AXI4-Lite ready outputs through a clear pin, untimed, by 0.97 and 1.76 ns too late in the base and 2.20 and 2.98 ns in `quad` (118 and 130 MHz). No gate in the metal layers can meet the 0.50 ns that the output budget leaves at 130 MHz, so the fix, a latch on `clk_bus` that passes the core reset to the ready gates and to the registers behind the port, is left for the next base-layer release. The unknown-value reset test's ready_p3 check fails on it in both revisions, and the integration notes still bar host accesses while the core reset is asserted.
- Reset paths through clear pins still miss setup in most classes of the core reset, by up to 4.27 ns at 130 MHz, at registers that the reset also clears and that their own clear holds. Of the registers that the runs never made unknown (run record 019), such as `u_merge.slot_*`, none is shown harmless.
- The unknown-value test judges the source with Verilog's semantics, in which an unknown condition takes the else branch, and `test=reset_access` carries no event traffic.
- The change's long wires carry the bus reset from the slave to `u_regs`, because no spare sits on that reset's tree there; the next tapeout's spare rule should hold each synchronized reset within reach of the clusters of every unit that decodes a bus access (run record 019).
- Hold cells of `quad` (921, 304 of them on the image macros' `A_DIN` pins) and the base's clock tree power (+0.40 mW against release 1.2 on the same sinks, cause not traced) are as in release 1.3.
- The rtl check rests 22 compare points of the base (`u_calib.s5_product`) and 65 of `quad` on random cycles, as before.
- Sign-off's rebuilt, levels and faults checks have nothing to judge: no view is committed, the block holds no hardened block and no project fault is listed.
- The register-by-register comparison of gated registers with release 1.0's source ran for three units only (release 1.1), and an image output register whose read is dropped keeps its older value (P1).
- Metal density is not checked and no metal fill is added; the chip's fill run covers the block (doc/integration.rst).
- The SRAMs' fast view is characterized at -55 C against the cells' -40 C.
- A timestamp that wraps while an image row goes unscrubbed for 2^31 ticks is a known limit (doc/design_review.rst, S6).
- A memory clock lead of 1.25 ns removed the SRAM class of hold cells in a trial of the base; it is not adopted, since it was not tried on `quad` or against the clock agreement.

## Building and testing

The test command, which CI runs, is

    make test

It runs sign-off's lock, design, bench, coverage and mutant checks of the 118 MHz base, the lock, design and bench checks of the 130 MHz base and the lock and design checks of both `quad` configurations, the four-state reset check, the flow through detailed placement with its placement checks, equivalence of the placed netlist with the RTL, the early constraint check of both grades on the placed base and `quad` designs, the floorplan target check with its spare cells (and two damaged copies, which must fail), the scan shift simulation of the placed netlist, the lock, design and bench checks of the delivered change's 118 MHz configuration of both revisions on the patched source and testbench, and the unknown-value reset test on that source of both revisions from its saved inputs, with row P3's own check seen to fail. `make layout` builds the routed base design and its GDS in `build/layout`, and `make quad-layout` revision `quad` in `build/layout_quad`; both are built for 130 MHz (`CORE_PERIOD` 7.692 ns). `make signoff` rebuilds both revisions, makes the delivered change on each (`make eco-layouts`), and runs the project's own checks (`make eco-checks` for the change: timing, equivalence, base layers, reset paths, the four-state and scan shift runs of its final netlists, the unknown-value reset test on its source and netlists and on release 1.3's source, and the check that the saved test inputs equal the layouts'), `make clock-agreement`, which fails when the revisions' mean register arrivals differ by more than 50 ps at any corner, for the release layouts and for the changed ones, and then the whole sign-off of the four release configurations and of the four configurations of the changed layouts, four side by side, in `build/signoff/dap_projector`, `dap_projector_130`, `quad`, `quad_130` and `eco_reset_gates`, `eco_reset_gates_130`, `eco_reset_gates_quad`, `eco_reset_gates_quad_130`. After it, `make handoff` writes the views for the chip (GDS, LEF, Liberty and SPEF of each corner, netlist, each grade's constraints as plain SDC for each corner, each grade's sign-off report, shift constraints) of both changed layouts into `build/handoff` and checks them (`HANDOFF_SOURCE=release` takes the layouts as the stages built them), the constraints in OpenSTA alone against the block's own port slacks, and `make integration-figures` renews the measured tables of the integration notes. `make dropin-compare DROPIN_BUILD=<folder>` compares both revisions' views and final DEFs with those of an earlier release's build folder, spare places and the spares taken included, with `DROPIN_OPTIONS="--without spares"` for a release before 1.3 or for layouts built again from a new source. `DROPIN_LAYOUT_base` and `DROPIN_LAYOUT_quad` name the earlier layouts where the chip holds others than those that the stages built, such as a metal-only change's. `make dropin-spares` then states how the spare and tie cells changed, and `make dropin-arcs` prints the largest change of each port's timing-model arcs at each corner (doc/integration.rst, "Drop-in against an earlier release"). `make clock-agreement CLOCK_AGAINST="<base folder> <quad folder>"` also sets the chip's mean register arrival beside that of an earlier release's layouts. `make base-layers BASE_LAYERS_AFTER=<gds>` compares every layer that is not metal or via, Cont and the front end included, flattened, between `BASE_LAYERS_BEFORE` (by default `build/layout/final.gds`) and the GDS after a metal-only change, and fails on any difference, on a layer that the kit does not define, or on a layer that only one file holds. `make base-layers-fault` runs it on copies of `BASE_LAYERS_BEFORE` with one standard cell moved by one site and with a shape on an undefined layer, which must fail, and with one Metal2 shape added, which must pass. `make path-classes` lists the setup endpoints within a slack of the final layout by class of path, and `make hold-classes` classes the cells of hold repair by the path through each. `make reset-paths` times the paths from each synchronized reset through the clear pins of its registers at both grades, setup at the slow corner and hold at the fast, and lists the worst by class of endpoint without failing on a miss (runs/013-reset-paths.rst); `make reset-paths-fault` checks that it finds no synchronizer under the shift constraints. `make metal-eco ECO=NAME` and its companions make and check a metal-only change (section above), `make metal-eco-faults` shows the stage refusing four bad changes, and `make eco-pictures` draws the changed layouts. `make reset-x` runs the unknown-value reset test (doc/plan.rst, "Unknown-value reset test"), and `make reset-x-fault` shows it failing on broken inputs. `make power-groups` splits the power of a sign-off run (folder `POWER_SIGNOFF_DIR`, by default `build/signoff/dap_projector`) by group: each SRAM table, the registers of each unit, gated and ungated, the clock tree, clock gates, hold cells, buffers, tie and filler cells, other logic and the spare cells, into `POWER_GROUPS_FILE` (by default `build/layout/power_groups.rst`); with `LAYOUT_DIR=build/layout_quad` it splits revision `quad`'s.

The tools the project needs are the installed `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures, reports and the GDS merge, OpenSTA (`sta`) for reading the hand-off constraints alone, Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every build product and is never committed.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification, with floorplan, clocking and derived budgets |
| doc/interface.rst | ports, registers, tables and the outcome wherever requests meet |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/integration.rst | notes for the chip team, for both revisions |
| runs/ | the table of runs and a record of each run that decided something |
