# Yeadon-DAP elemental map projector

The projector (`dap_projector`) builds element images of a scanning X-ray fluorescence microprobe while the scan runs. Four 64-bit event links deliver detector events. Each event is calibrated to one of 512 energy channels, checked for pileup and range, weighted by its channel's row of the element matrix and added into its pixel in 16 element images held in eight SRAM macros. Pixels that the scan position has left are read, cleared and streamed out over AXI4-Stream. Tables and the matrix are loaded over AXI4-Lite. The block is built flat in IHP SG13G2 for a 118 MHz core clock and in a 130 MHz grade on the same layout, in an L-shaped outline with 14 SRAM macros, in two revisions: the base revision and revision `quad`, the final RTL drop, which adds a quadratic term to the calibration.

<img src="doc/images/layout.png" width="360" alt="routed base layout of release 1.6">

The picture is the routed base layout of release 1.6, with the spare cells in white (`make layout`); doc/images/layout_quad.png is revision `quad`, and doc/images/layout_eco.png and layout_eco_quad.png show release 1.4's metal-only change on release 1.3's layouts. The notch in the northeast is left empty for the chip's encoder and timing block.

This is release 1.6, the commit that adds runs/024-release.rst: the next tapeout of all layers of both revisions, with no change of function. The source is release 1.5's. The memory clock is planned so that hold repair at the macros no longer depends on a few picoseconds of routing, and the registers that take or drive a port are held near the mean clock arrival from which the port budgets count (doc/plan.rst, "Memory clock plan" and "Port register window", runs/023-memory-clock.rst). The chip receives the release 1.6 layouts of both revisions, each a drop-in replacement for release 1.5's layout of its revision: the same outline, pins, abstract, obstructions, macro places, power grid, spare places and timing-model pins and arcs, with new cell places and clock trees. All four configurations are signed off: `make signoff SIGNOFF_ARGS=--record` in a clean checkout of commit 5ea4504, beside the locked limits, ended in `SIGNOFF PASS` for each revision at each grade, with every project check passing, `make clock-plan` among them, and `signoff run --release` on each of the four did too (runs/024-release.rst). The release commit differs from 5ea4504 in documents, the two layout pictures, `runs/signoff.csv`, which that run wrote, the integration figures, which `make integration-figures` wrote from that run and the power groups script (`flow/power_groups.py`), none of which `make signoff` calls.

## Releases

| Release | Commit | Content |
|---|---|---|
| 1.0 | 9361de2 | both revisions at 118 MHz, with the hand-off views |
| 1.1 | fc50bf9 | power recovery by clock gating and clock tree estimates, one clock insertion for both revisions |
| 1.2 | efbb7c6 | the 130 MHz speed grade on the same layouts, hold cells classed and reduced |
| 1.3 | 1af2920 | spare cells, the metal-only change stage, plain hand-off constraints |
| 1.4 | 860d738 | the metal-only change `reset_gates` on both revisions: reset gating of the control registers |
| 1.5 | d809aab | both revisions from a source that holds `reset_gates`, with the port reset that closes row P3 |
| 1.6 | the commit that adds runs/024-release.rst | the memory clock plan and the port register window; hold cells recovered, the 130 MHz margin restored |

Each release is named by its commit. The repository holds no tags. Each release builds from its own commit with the tools named in tools/README.rst.

## Targets and results

The release 1.6 figures are from the whole run of commit 5ea4504 (runs/024-release.rst), and the release 1.5 figures from the whole run of commit 58ccd58 (runs/022-release.rst). Each grade's figures come from its own sign-off run of the same layout.

| Target | Limit | Base 1.6 | `quad` 1.6 | Base 1.5 | `quad` 1.5 |
|---|---|---|---|---|---|
| Core clock 118 MHz, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | 8.474 ns | met; sign-off's worst setup slack 0.000 ns (the latch), registers +1.027 ns | met; 0.000 ns, registers +0.908 ns | 0.000 ns, registers +0.842 ns | 0.000 ns, registers +0.833 ns |
| Core clock 130 MHz, same conditions | 7.692 ns | met; 0.000 ns (the latch), registers +0.245 ns | met; 0.000 ns, registers +0.126 ns | 0.000 ns, registers +0.060 ns | 0.000 ns, registers +0.051 ns |
| Bus clock, half the core clock | 16.948 ns and 15.384 ns | met | met | met | met |
| Hold, 50 ps uncertainty, every corner and mode, both grades | 0 ns | +0.048 ns | +0.042 ns | +0.048 ns | +0.045 ns |
| Power at 118 MHz, typical corner, workload run | 52.4 mW base, 53.5 mW `quad` | 46.9 mW | 48.5 mW | 46.8 mW | 48.6 mW |
| Power at 130 MHz, same | 57.7 mW base, 58.9 mW `quad` | 51.6 mW | 53.4 mW | 51.5 mW | 53.6 mW |
| Scan shift, 8 chains | 40 ns (25 MHz) | met, placed and final netlists flushed | met | met | met |
| Port budgets (links 3.8, position 4.2, drain 3.4, AXI4-Lite 6.8 ns), both grades | as listed | met | met | met | met |
| Port registers within the plan's window about the mean arrival (slow corner) | inputs -0.10 to +0.20 ns, outputs -0.20 to +0.10 ns | -0.069 to +0.079 ns | -0.074 to +0.083 ns | -0.231 to +0.206 ns | -0.073 to +0.125 ns |
| Mean register arrival, `quad` against base, worst clock and corner | 50 ps | 34 ps | 34 ps | 34 ps | 34 ps |
| Throughput, core cycles per accepted event outside drain slots | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 |
| Link register to image write, lone event | 16 cycles | 12 | 13 | 12 | 13 |
| Synthesized cells | 45,000 (1.5 times the planned 30,000) | 24,121 | 27,100 | 24,121 | 27,100 |
| Spare cells, with their tie cells | about 2% of the base's cells | 492 (none taken), 205 | 492 (none taken), 205 | 492, 205 | 492, 205 |
| Die area, frozen outline | 5,168,300 to 5,168,500 um2 | 5,168,427 um2 | 5,168,427 um2 | 5,168,427 um2 | 5,168,427 um2 |
| Utilization of the placeable area, placed, spares included | at most 53% | 49.6% (0.6% spares) | 52.4% (0.6% spares) | 49.6% (0.6% spares) | 52.4% (0.6% spares) |
| Static IR drop per rail, 118 and 130 MHz | 3% | 0.17%, 0.19% | 0.11%, 0.12% | 0.09%, 0.10% | 0.11%, 0.12% |
| Hold repair cells, SRAM class and all | none set | 0, 155 | 0, 91 | 382, 754 | 0, 287 |
| Macros | 14 | 14 | 14 | 14 | 14 |
| DRC and LVS (kit decks, no waiver), router markers | 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Coverage, lines and branches | 90% | 99.3%, 97.8% | 99.3%, 97.8% | 99.3%, 97.8% | 99.3%, 97.8% |
| Mutants caught, all and control | 85%, 70% | 100%, 100% at 118 MHz; 97%, 100% at 130 MHz | 97%, 100% at both grades | 100%, 100% | 97%, 100% at both grades |

Sign-off's worst setup slack is, at every grade and in both revisions, that of the data pin of the latch `u_port_reset`, whose slack is zero by construction (release 1.5); the register figures are the worst register setup slack in the flow's own timing of the final layouts. The base draws 0.09 mW more than release 1.5 and `quad` 0.14 mW less: the clock trees' wide upper levels and the memory trunks cost the base 0.32 mW of tree, and the hold cells that it no longer needs gave back 0.31 mW (`make power-groups`, runs/024-release.rst). The 130 MHz base drew a mutant that survives, `running` stuck at 0 in `u_image_ctrl.start_take`, which no test can find at the ports: `ctrl_regs` raises `cmd_start` only when `running` was low at the edge before, and only `start_take` sets it. `quad`'s survivor is the known one of `IDLE_LIMIT`. The drop is measured with the chip's TopMetal2 straps crossing the block's TopMetal1 straps every 100 um, as doc/integration.rst requires. Latency comes from the bench (`test=burst`), and the utilization from the floorplan check on the placed design.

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

## The change of release 1.6

The source, the testbench and the locked limits are release 1.5's. The layouts of both revisions were built again with a new memory clock and clock tree (doc/plan.rst, "Clock tree"; runs/023-memory-clock.rst):

- The 14 memories take their clock from three trees of their own: the image macros, `u_last` and the other table macros. The image macros and `u_last`, whose `A_DIN` pins registers drive with no logic between, are padded to a lead over the registers' mean arrival at the fast corner, where the hold of `A_DIN` binds; the table macros at the slow corner, where their reads at 130 MHz need it. The table and last-time trees run up the column gap on a trunk of `buf_16` cells every 420 um, since trees built from the port routed round the macro rows and came out up to 0.15 ns late.
- The register trees take wide wires on their upper half of levels. After routing, the branches two levels below the root are brought level where they lie apart, and each group of registers that take or drive a data port is padded to the mean arrival where it comes early. Hold is repaired only after routing.
- `make clock-plan` measures each macro's lead and each port register's arrival at both corners on the final layout, with the hold of `A_DIN` before the first repair after routing, and fails outside the plan's windows; `make signoff` runs it on both revisions, and `make clock-plan-fault` shows it failing on damaged inputs. It fails on release 1.5's base with 158 figures outside the plan.

| Memory clock plan (ns) | Target | Window | Base 1.6 | `quad` 1.6 | Base 1.5 |
|---|---|---|---|---|---|
| Image macros' lead, fast corner | 0.70 (latest) | 0.64 to 0.85 | 0.694 to 0.708 | 0.698 to 0.745 | 0.423 to 0.443 |
| Image macros' lead, slow corner | follows | 1.40 to 2.00 | 1.533 to 1.560 | 1.597 to 1.688 | 1.098 to 1.122 |
| `u_last`'s lead, fast and slow | 0.58 fast | 0.55 to 0.75, 1.10 to 1.90 | 0.586, 1.334 | 0.583, 1.346 | 0.438, 1.130 |
| Table macros' lead, slow corner | 1.15 (latest) | 1.10 to 1.50 | 1.138 to 1.214 | 1.151 to 1.230 | 1.132 to 1.140 |
| Table macros' lead, fast corner | follows | 0.35 to 0.65 | 0.506 to 0.541 | 0.509 to 0.545 | 0.442 to 0.467 |
| Worst `A_DIN` hold before repair, image macros | at least +0.10 | | +0.300 (image 6) | +0.324 (image 6) | |
| Worst `A_DIN` hold before repair, every macro | at least +0.10 | | +0.193 (`u_last`) | +0.222 (`u_last`) | |
| Port registers from the mean, slow corner | window | inputs -0.10 to +0.20, outputs -0.20 to +0.10 | -0.069 to +0.079 | -0.074 to +0.083 | -0.231 to +0.206 |
| Port registers from the mean, fast corner | window | inputs -0.15 to +0.10, outputs -0.10 to +0.15 | -0.042 to +0.023 | -0.064 to +0.042 | -0.148 to +0.104 |

The release 1.5 column is release 1.5's base layout measured the same way (runs/023-memory-clock.rst); its `A_DIN` hold before repair was not logged by that flow. The image macros' worst pin lies 0.20 ns above the 0.10 ns that the plan asks of it, and `u_last`'s 0.09 ns.

A trial layout of the base with every memory tree 30 ps later at the fast corner (60 ps at the slow corner for the table tree), not delivered, kept the SRAM class of hold cells empty, with 131 hold cells in all and the worst `A_DIN` pin at +0.261 ns among the image macros and +0.175 ns at `u_last` before repair (`make lead-trial`, runs/024-release.rst). Its leads fell below the plan's windows where the targets sit within 30 ps of the windows' ends, as they must.

Hold repair cells by class (`make hold-classes`, each cell classed by the worst hold path through it at the fast corner, functional mode):

| Class | Base 1.6 | `quad` 1.6 | Base 1.5 | `quad` 1.5 |
|---|---|---|---|---|
| Into or out of an SRAM | 0 | 0 | 382 | 0 |
| Scan shift | 18 | 5 | 125 | 111 |
| Register to register | 55 | 20 | 170 | 89 |
| Port input | 79 | 65 | 73 | 85 |
| No hold path | 3 | 1 | 4 | 2 |
| All | 155 | 91 | 754 | 287 |

The base's `pos_pixel` paths now end at registers within 0.07 ns of the mean arrival, and the repair after routing keeps 0.25 ns of setup in hand where it can. The base's worst register setup slack at 130 MHz is +0.245 ns, from `u_merge.slot_time` into `u_calib.reference`, with the `pos_pixel` paths at +0.258 ns, against +0.060 ns in release 1.5 and +0.180 ns in release 1.4 (flow's timing of the final layouts, `make path-classes`). `quad`'s worst is `pos_pixel` into `u_image_ctrl.jump_target` at +0.126 ns (release 1.5: +0.051 ns), a path of 2.4 ns of cells that the repair did not shorten further.

## Status

Closed in release 1.6:

- The SRAM class of hold cells, which release 1.5's base carried on the image macros' `A_DIN` pins (382 cells), is empty in both revisions, and the hold of every `A_DIN` pin before repair is at least +0.19 ns; the base's hold cells fell from 754 to 155 and `quad`'s from 287 to 91. A trial with every memory tree 30 ps later kept the class empty.
- The base's 130 MHz register margin: +0.245 ns, above release 1.4's +0.180 ns; `quad`'s is +0.126 ns against +0.051 ns.
- The port registers' clock: every register that takes or drives a data port lies within the plan's window about its clock's mean arrival, at both corners in both revisions (`make clock-plan`).
- Clock agreement: the revisions' mean register arrivals lie 34 ps apart at most, against 34 ps in release 1.5 and the 50 ps of the clock balance.
- Design review rows P10 to P14, the review's findings on the memory clock plan, are fixed in the plan.
- Drop-in: against the views and final DEFs of release 1.5, both revisions' outline, pins, abstract, obstructions, timing-model pins and 990 arcs at each corner, macro places, grid and the 492 spare and 205 tie cells are equal (`make dropin-compare`, `make dropin-spares`). The largest arc changes are -1.13 ns (base, `link1_data[12]` setup) and -1.04 ns (`quad`, `link3_ready`) at the slow corner, and the largest increases +0.73 ns (base, `drain_tdata[2]`) and +0.62 ns (`quad`, `drain_tdata[63]`), the clock-to-output of a drain bit; `make dropin-arcs` gives every port at every corner. The chip's mean register arrival moved by at most 21 ps against release 1.5's (`clk_bus` slow +0.021 ns, `clk_core` fast -0.020 ns), and the revisions agree within 34 ps (`make clock-agreement`). doc/integration.rst, "Drop-in against an earlier release", gives these for the chip team.
- Power groups: `flow/power_groups.py` classes the port reset latch of release 1.5, on which it stopped.
- Design review rows P2 to P4 carry the reset path figures of the release 1.6 layouts (`make reset-paths`, `make port-reset`).
- CI (`make test`) passed with an empty HOME in a clean checkout of commit ecc93fa (whose tree differs from the release commit only in documents: the README, one sentence of the plan and the run records) in 742 s.

Open or not run:

- The lead trial was laid out and classed but not signed off; it is not delivered.
- The metal-only change stage was not qualified again on the release 1.6 layouts (`make eco-trial` was not run); the spares stand where they stood in release 1.5, on whose layouts it was last run.
- The register trees' leveling of branches after routing acts only where the latest branch lies within 0.10 ns of the mean, and the lift of a late group of port registers only where its upper net's driver stands within 150 um. Neither was needed by the delivered layouts' port registers beyond what is listed in runs/023-memory-clock.rst, and a layout whose tree routes further apart would fail `make clock-plan` rather than pass.
- The memory leads at the slow corner follow from the padding cells' choice and moved by 0.2 ns between the delivered base and the lead trial; the plan's slow windows are checked, not set.
- The unknown-value reset test never makes `quad`'s `s9_stamp` unknown, so it is not shown harmless, and `u_merge.slot_*`, `quad`'s `weight_q` and the bus reset's late `u_regs` fields cannot be made unknown, because a timed reset path shuts their clock gate first.
- Reset paths through clear pins still miss setup in most classes of the core reset and of the port reset at 130 MHz, at registers that a reset also clears and that their own clear holds, as before (design review rows P2 to P4 give the new figures); the unknown-value test finds no output unknown or wrong from them.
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

It runs sign-off's lock, design, bench, coverage and mutant checks of the 118 MHz base, the lock, design and bench checks of the 130 MHz base and the lock and design checks of both `quad` configurations, the four-state reset check, the flow through detailed placement with its placement checks, equivalence of the placed netlist with the RTL, the early constraint check of both grades on the placed base and `quad` designs, the floorplan target check with its spare cells and control nets (and five damaged copies, which must fail), the scan shift simulation of the placed netlist, and the unknown-value reset test on the source of both revisions in the bench's four reset runs from the saved inputs, with release 1.4's source, which must fail the ready_p3 check alone. `make layout` builds the routed base design and its GDS in `build/layout`, and `make quad-layout` revision `quad` in `build/layout_quad`; both are built for 130 MHz (`CORE_PERIOD` 7.692 ns). `make signoff` rebuilds both revisions and runs the project's own checks: the four-state and scan shift runs of the placed and final netlists, the floorplan check, equivalence of each placed netlist with the RTL and of each routed netlist with its placed one, `make port-reset` on both revisions with its fault run, `make clock-agreement`, which fails when the revisions' mean register arrivals differ by more than 50 ps at any corner, `make clock-plan` on both revisions with `make clock-plan-fault`, and `make reset-x-checks` (the unknown-value reset test on the source and final netlists of both revisions, release 1.4's source, the check that the saved test inputs equal the layouts', and the test's own faults). It then runs the whole sign-off of the four configurations side by side in `build/signoff/dap_projector`, `dap_projector_130`, `quad` and `quad_130`. After it, `make handoff` writes the views for the chip (GDS, LEF, Liberty and SPEF of each corner, netlist, each grade's constraints as plain SDC for each corner, each grade's sign-off report, shift constraints) of both layouts into `build/handoff` and checks them, the constraints in OpenSTA alone against the block's own port slacks, and `make integration-figures` renews the measured tables of the integration notes. `make dropin-compare DROPIN_BUILD=<folder>` compares both revisions' views and final DEFs with those of an earlier release's build folder, `DROPIN_LAYOUT_base` and `DROPIN_LAYOUT_quad` name its layouts where the chip holds a metal-only change's, `DROPIN_OPTIONS="--without spares"` leaves the spares out, `make dropin-spares` states how the spare cells changed, `make dropin-arcs` prints the largest change of each port's timing-model arcs at each corner, and `make clock-agreement CLOCK_AGAINST="<base folder> <quad folder>"` sets the chip's mean register arrival beside an earlier release's (doc/integration.rst, "Drop-in against an earlier release"). `make port-reset` times the port reset's latch, the ready outputs behind it and the recovery and removal of its clear pins at both grades and fails on a miss, and `make reset-paths` times the paths from each synchronized reset and from the latch through the clear pins at both grades and lists the worst by class of endpoint without failing on a miss (runs/013-reset-paths.rst). `make bench-random-start` runs the reset runs of the bench from random starts in two states. `make base-layers BASE_LAYERS_AFTER=<gds>` compares every layer that is not metal or via between `BASE_LAYERS_BEFORE` (by default `build/layout/final.gds`) and the GDS after a metal-only change, and `make base-layers-fault` shows it failing. `make path-classes` lists the setup endpoints within a slack of the final layout by class of path, and `make hold-classes` classes the cells of hold repair by the path through each. `make clock-plan` prints each macro's clock lead and each port register's arrival against the mean at both corners and fails outside the memory clock plan and the port register window (doc/plan.rst, "Clock tree"), and `make lead-trial` lays out the base in `build/lead_trial` with every memory tree 30 ps later and fails on any hold cell in the SRAM class or any `A_DIN` pin below the repair's margin before repair. `make metal-eco ECO=NAME` and its companions make and check a metal-only change (section above), `make eco-trial` makes and checks the trial on both revisions, `make metal-eco-faults` shows the stage refusing four bad changes, and `make eco-pictures` draws changed layouts. `make reset-x` runs the unknown-value reset test (doc/plan.rst, "Unknown-value reset test"), and `make reset-x-fault` shows it failing on broken inputs. `make power-groups` splits the power of a sign-off run (folder `POWER_SIGNOFF_DIR`, by default `build/signoff/dap_projector`) by group into `POWER_GROUPS_FILE` (by default `build/layout/power_groups.rst`); with `LAYOUT_DIR=build/layout_quad` it splits revision `quad`'s.

The tools the project needs are the installed `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures, reports and the GDS merge, OpenSTA (`sta`) for reading the hand-off constraints alone, Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every build product and is never committed.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification, with floorplan, clocking and derived budgets |
| doc/interface.rst | ports, registers, tables and the outcome wherever requests meet |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/integration.rst | notes for the chip team, for both revisions |
| runs/ | the table of runs and a record of each run that decided something |
