# Yeadon-DAP elemental map projector

The projector (`dap_projector`) builds element images of a scanning X-ray fluorescence microprobe while the scan runs. Four 64-bit event links deliver detector events. Each event is calibrated to one of 512 energy channels, checked for pileup and range, weighted by its channel's row of the element matrix and added into its pixel in 16 element images held in eight SRAM macros. Pixels that the scan position has left are read, cleared and streamed out over AXI4-Stream. Tables and the matrix are loaded over AXI4-Lite. The block is built flat in IHP SG13G2 for a 118 MHz core clock and in a 130 MHz grade on the same layout, in an L-shaped outline with 14 SRAM macros, in two revisions: the base revision and revision `quad`, the final RTL drop, which adds a quadratic term to the calibration. A derivative of the base revision, `e12`, maps 12 elements with 11 SRAM macros in an L-shaped outline of its own, for another chip.

<img src="doc/images/layout.png" width="360" alt="routed base layout of release 1.6 and 1.7"> <img src="doc/images/layout_e12.png" width="360" alt="routed layout of the derivative of 12 elements">

The pictures are the routed base layout, unchanged since release 1.6, and the routed layout of the derivative, at the same scale, with the spare cells in white (`make layout`, `make e12-layout`); doc/images/layout_quad.png is revision `quad`, and doc/images/layout_eco.png and layout_eco_quad.png show release 1.4's metal-only change on release 1.3's layouts. The notch in the northeast is left empty for the chip's encoder and timing block.

This is release 1.7, the commit that adds runs/027-release.rst. It adds the derivative `e12`, the base revision built with `NUM_ELEMENTS` = 12 from the unchanged source, signed off as `dap_projector_e12` (118 MHz) and `dap_projector_e12_130` (130 MHz on the same layout), with its own outline, floorplan, clock, grid, chains, spares and hand-off views (doc/plan.rst, "Derivative of 12 elements"). The four configurations of release 1.6 are built again by the same run and are unchanged: their final DEFs and netlists equal release 1.6's line for line, and so do their sign-off figures but for one mutant that this run's proof decided. All six configurations are signed off: `make signoff SIGNOFF_ARGS=--record` in a clean checkout of commit 6be7b47, beside the locked limits, passed every project check and ended in `SIGNOFF PASS` for five configurations, and the sixth, `dap_projector_quad`, which the kernel stopped for want of memory with six sign-off runs side by side, passed when run again alone in the same checkout; `signoff run --release` on each of the six passed too (runs/027-release.rst). The release commit differs from 6be7b47 in documents, the layout picture of the derivative, `runs/signoff.csv`, which that run wrote, the integration figures, which `make integration-figures` wrote from that run, the Makefile, which now runs the six sign-off runs in two waves of three, a form that no whole run has used yet, and `flow/metal_eco.mk`, which now gives the metal-only change's sub-make the derivative's layout settings on its command line (runs/027-release.rst).

## Releases

| Release | Commit | Content |
|---|---|---|
| 1.0 | 9361de2 | both revisions at 118 MHz, with the hand-off views |
| 1.1 | fc50bf9 | power recovery by clock gating and clock tree estimates, one clock insertion for both revisions |
| 1.2 | efbb7c6 | the 130 MHz speed grade on the same layouts, hold cells classed and reduced |
| 1.3 | 1af2920 | spare cells, the metal-only change stage, plain hand-off constraints |
| 1.4 | 860d738 | the metal-only change `reset_gates` on both revisions: reset gating of the control registers |
| 1.5 | d809aab | both revisions from a source that holds `reset_gates`, with the port reset that closes row P3 |
| 1.6 | 9cd5b6d | the memory clock plan and the port register window; hold cells recovered, the 130 MHz margin restored |
| 1.7 | the commit that adds runs/027-release.rst | the derivative of 12 elements beside release 1.6's unchanged layouts |

Each release is named by its commit. The repository holds no tags. Each release builds from its own commit with the tools named in tools/README.rst.

## Targets and results

The figures are from the whole run of commit 6be7b47 (runs/027-release.rst), and each grade's figures come from its own sign-off run of the same layout. The base and `quad` figures equal release 1.6's (runs/024-release.rst), since the run built their layouts again unchanged. The derivative's limits are the base's, less the die area and power goals, which its chip sets.

| Target | Limit | Base 1.7 (1.6) | `quad` 1.7 (1.6) | `e12` 1.7 |
|---|---|---|---|---|
| Core clock 118 MHz, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | 8.474 ns | met; sign-off's worst setup slack 0.000 ns (the latch), registers +1.027 ns | met; 0.000 ns, registers +0.908 ns | met; 0.000 ns, registers +1.022 ns |
| Core clock 130 MHz, same conditions | 7.692 ns | met; 0.000 ns (the latch), registers +0.245 ns | met; 0.000 ns, registers +0.126 ns | met; 0.000 ns, registers +0.240 ns |
| Bus clock, half the core clock | 16.948 ns and 15.384 ns | met | met | met |
| Hold, 50 ps uncertainty, every corner and mode, both grades | 0 ns | +0.048 ns | +0.042 ns | +0.050 ns |
| Power at 118 MHz, typical corner, workload run | 52.4 mW base, 53.5 mW `quad`, none set for `e12` | 46.9 mW | 48.5 mW | 43.0 mW |
| Power at 130 MHz, same | 57.7 mW base, 58.9 mW `quad`, none set for `e12` | 51.6 mW | 53.4 mW | 47.4 mW |
| Scan shift, 8 chains | 40 ns (25 MHz) | met, placed and final netlists flushed | met | met |
| Port budgets (links 3.8, position 4.2, drain 3.4, AXI4-Lite 6.8 ns), both grades | as listed | met | met | met |
| Port registers within the plan's window about the mean arrival (slow corner) | inputs -0.10 to +0.20 ns, outputs -0.20 to +0.10 ns | -0.069 to +0.079 ns | -0.074 to +0.083 ns | -0.068 to +0.050 ns |
| Mean register arrival, `quad` against base, worst clock and corner | 50 ps | 34 ps | 34 ps | not compared |
| Throughput, core cycles per accepted event outside drain slots | 2.0 | 2.0 | 2.0 | 2.0 |
| Link register to image write, lone event | 16 cycles | 12 | 13 | 12 |
| Synthesized cells | 1.5 times the planned size (45,000 and 40,500 for `e12`) | 24,121 | 27,100 | 21,692 |
| Spare cells, with their tie cells | about 2% of the synthesized cells | 492 (none taken), 205 | 492 (none taken), 205 | 444 (none taken), 185 |
| Die area (bounding box) | 5,168,300 to 5,168,500 um2; none set for `e12` | 5,168,427 um2 | 5,168,427 um2 | 4,288,861 um2 (2,059.20 x 2,082.78 um) |
| Utilization of the placeable area, placed, spares included | at most 53% | 49.6% (0.6% spares) | 52.4% (0.6% spares) | 49.6% (0.6% spares) |
| Static IR drop per rail, 118 and 130 MHz | 3% | 0.17%, 0.19% | 0.11%, 0.12% | 0.14%, 0.15% |
| Hold repair cells, SRAM class and all | none set | 0, 155 | 0, 91 | 0, 75 |
| Macros | 14, 11 for `e12` | 14 | 14 | 11 |
| DRC and LVS (kit decks, no waiver), router markers | 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Coverage, lines and branches | 90% | 99.3%, 97.8% | 99.3%, 97.8% | 99.3%, 97.8% |
| Mutants caught, all and control | 85%, 70% | 100%, 100% at both grades (release 1.6: 97%, 100% at 130 MHz) | 97%, 100% at both grades | 100%, 100% at both grades |

Sign-off's worst setup slack is, at every grade and in each configuration, that of the data pin of the latch `u_port_reset`, whose slack is zero by construction (release 1.5); the register figures are the worst register setup slack in the flow's own timing of the final layouts. The derivative's worst path at 130 MHz is the core reset's gate of `link3_ready` (+0.240 ns, 3.15 ns of cells from the synchronizer's last stage), then a counter's carry in `u_regs` (+0.321 ns, 6.7 ns of cells) and a clock gate enable behind the port reset (+0.370 ns) (`make path-classes`). The 130 MHz base draws the mutant that survived in release 1.6, `running` stuck at 0 in `u_image_ctrl.start_take`, which no test can find at the ports (`ctrl_regs` raises `cmd_start` only when `running` was low at the edge before, and only `start_take` sets it); in this run sign-off's proof decided it within its time and replaced it as equivalent, where in release 1.6 the proof was still undecided. `quad`'s survivor is the known one of `IDLE_LIMIT`. The drop is measured with the chip's TopMetal2 straps crossing the block's TopMetal1 straps every 100 um, as doc/integration.rst requires. Latency comes from the bench (`test=burst`), and the utilization from the floorplan check on the placed design.

The derivative draws 3.8 mW less than the base at 118 MHz and 4.2 mW less at 130 MHz. By group at 118 MHz (`make power-groups`), its six image macros draw 18.70 mW against the base's eight at 21.20 mW, its three matrix macros 2.10 against 2.39 mW, its lane registers 3.61 against 4.30 mW and its clock tree 5.66 against 5.85 mW. The plan's estimate, the base's groups of release 1.6 scaled by each unit's count of macros and registers, is 38.6 mW at 118 MHz and 42.5 mW at 130 MHz, and the derivative draws 4.4 and 4.9 mW more, 3.4 mW of it (at 118 MHz) in the macros. Over the same workload window of 16,448 cycles and 7,968 accepted events, its workload run enables each macro more often than the base's run (`u_image[0]`'s `A_MEN` high 61.4% of the time against 56.0%, `u_cal`'s 28.0% against 25.6%), and each macro draws 6 to 18% more than the base's; why the run at 12 elements accesses the macros more often was not traced (runs/026-derivative.rst).

## Spare cells and metal-only changes

Both revisions carry 41 clusters of 12 spare cells at the same places, unchanged since release 1.3: two inverters, NAND2, NOR2, AOI21, OAI21, AOI22, a multiplexer, XOR2, two buffers and the scan flop with reset that every register uses, with four low and one high tie cell. Clusters lie every 180 um along the lanes between and beside the macro columns, every 300 um along the west and east strips, one beside `u_last`, and two per macro width in each channel, so that every register lies within 250 um of a cluster. Every spare input is tied within its cluster, and the spares are fixed before global placement and kept out of the chains and of every repair. The derivative carries 37 clusters under the same rules, two of them beside `u_last`, where its shorter west arm puts registers of the merge (doc/plan.rst, "Derivative of 12 elements").

A late control fix needs the synchronized resets, the port reset, the access request and the decode of the control registers near the clusters of their loads (doc/plan.rst, "Spare cells"): the cluster nearest each load must lie within 180 um, the lane pitch, of a pin of the net's tree. The floorplan check holds this rule and the register rule and fails on damaged copies. The farthest figure is 158.5 um in the base, 92.7 um in `quad` and 136.5 um in the derivative, all for the core reset. The farthest register lies 200.8 um from a cluster in the base, 200.4 um in `quad` (`u_image[k]`) and 194.2 um in the derivative (`u_merge`).

`make metal-eco ECO=NAME [ECO_REVISION=quad|e12]` takes an RTL patch `eco/metal/NAME.patch` and the gate-level change `eco/metal/NAME.gates` (`NAME_quad.gates` for `quad`, `NAME_e12.gates` for the derivative), maps each new gate to the nearest free spare of its function, or of a named cluster, and routes the changed nets again in Metal1 to Metal5 with no cell added, moved or resized; `metal-eco-timing`, `metal-eco-eq`, `metal-eco-base-layers`, `metal-eco-reset-paths` and `metal-eco-signoff` check it (eco/metal/README.rst). The stage was qualified on release 1.6's layouts, which release 1.7 delivers unchanged, and on the derivative's layout, with a trial that is not delivered, `flush_gate`, which passes `cmd_flush` to the image controller only while the bus reset is inactive (`make eco-trial`, runs/025-release-findings.rst and runs/026-derivative.rst):

| Check | Base | `quad` | `e12` |
|---|---|---|---|
| Spares taken | 1 multiplexer (cluster 19) | 1 multiplexer (cluster 18) | 1 multiplexer (cluster 28) |
| Longest new net | 119.7 um | 102.3 um | 286.4 um |
| Layers below Metal1 against the release layout | equal | equal | equal |
| Equivalence of the changed netlist with the patched source, through the placed netlist | equivalent | equivalent | equivalent |
| Changed paths, setup at 130 and 118 MHz, hold | +0.617, +1.399, +0.210 ns | +2.021, +2.803, +0.218 ns | +0.769, +1.551, +0.449 ns |
| Routing after the change | 0 DRC, 0 antenna | 0 DRC, 0 antenna | 0 DRC, 0 antenna |

The base's worst changed path is an access path through a net beside the multiplexer's cluster that the change routed again. The derivative's longest new net is the tap of the bus reset, 250 um east of the cluster next to the flush register.

## Memory clock plan and port register window

Since release 1.6 the memory clock and the register trees follow the plan (doc/plan.rst, "Clock tree"; runs/023-memory-clock.rst), in both revisions and in the derivative:

- The memories take their clock from three trees of their own: the image macros, `u_last` and the other table macros. The image macros and `u_last`, whose `A_DIN` pins registers drive with no logic between, are padded to a lead over the registers' mean arrival at the fast corner, where the hold of `A_DIN` binds; the table macros at the slow corner, where their reads at 130 MHz need it. The table and last-time trees run up the column gap on a trunk of `buf_16` cells every 420 um, since trees built from the port routed round the macro rows and came out up to 0.15 ns late.
- The register trees take wide wires on their upper half of levels. After routing, the branches two levels below the root are brought level where they lie apart, and each group of registers that take or drive a data port is padded to the mean arrival where it comes early. Hold is repaired only after routing.
- `make clock-plan` measures each macro's lead and each port register's arrival at both corners on the final layout, with the hold of `A_DIN` before the first repair after routing, and fails outside the plan's windows; `make signoff` runs it on both revisions and on the derivative, and `make clock-plan-fault` shows it failing on damaged inputs.

| Memory clock plan (ns) | Target | Window | Base 1.7 (1.6) | `quad` 1.7 (1.6) | `e12` 1.7 |
|---|---|---|---|---|---|
| Registers' mean arrival, slow and fast corner | 2.90, 1.27 (`e12` 2.72, 1.22) | | 2.920, 1.274 | 2.889, 1.254 | 2.757, 1.155 |
| Image macros' lead, fast corner | 0.70 (latest) | 0.64 to 0.85 | 0.694 to 0.708 | 0.698 to 0.745 | 0.718 to 0.737 |
| Image macros' lead, slow corner | follows | 1.40 to 2.00 | 1.533 to 1.560 | 1.597 to 1.688 | 1.723 to 1.765 |
| `u_last`'s lead, fast and slow | 0.58 fast | 0.55 to 0.75, 1.10 to 1.90 | 0.586, 1.334 | 0.583, 1.346 | 0.583, 1.441 |
| Table macros' lead, slow corner | 1.15 (latest) | 1.10 to 1.50 | 1.138 to 1.214 | 1.151 to 1.230 | 1.144 to 1.209 |
| Table macros' lead, fast corner | follows | 0.35 to 0.65 | 0.506 to 0.541 | 0.509 to 0.545 | 0.435 to 0.482 |
| Worst `A_DIN` hold before repair, image macros | at least +0.10 | | +0.300 (image 6) | +0.324 (image 6) | +0.367 (image 5) |
| Worst `A_DIN` hold before repair, every macro | at least +0.10 | | +0.193 (`u_last`) | +0.222 (`u_last`) | +0.214 (matrix 1) |
| Port registers from the mean, slow corner | window | inputs -0.10 to +0.20, outputs -0.20 to +0.10 | -0.069 to +0.079 | -0.074 to +0.083 | -0.068 to +0.050 |
| Port registers from the mean, fast corner | window | inputs -0.15 to +0.10, outputs -0.10 to +0.15 | -0.042 to +0.023 | -0.064 to +0.042 | -0.064 to +0.038 |

The derivative's registers' mean lies 0.04 ns below its slow target and 0.07 ns below its fast one, because the delay cells ahead of its root were chosen for the least miss at both corners; the memory leads are measured from the mean as it came out. A trial layout of the base with every memory tree 30 ps later (release 1.6, `make lead-trial`, runs/024-release.rst), not delivered, kept the SRAM class of hold cells empty.

Hold repair cells by class (`make hold-classes`, each cell classed by the worst hold path through it at the fast corner, functional mode):

| Class | Base 1.7 (1.6) | `quad` 1.7 (1.6) | `e12` 1.7 |
|---|---|---|---|
| Into or out of an SRAM | 0 | 0 | 0 |
| Scan shift | 18 | 5 | 3 |
| Register to register | 55 | 20 | 3 |
| Port input | 79 | 65 | 61 |
| Port output | 0 | 0 | 7 |
| No hold path | 3 | 1 | 1 |
| All | 155 | 91 | 75 |

The base's worst register setup slack at 130 MHz is +0.245 ns, from `u_merge.slot_time` into `u_calib.reference`, with the `pos_pixel` paths at +0.258 ns, and `quad`'s is `pos_pixel` into `u_image_ctrl.jump_target` at +0.126 ns, a path of 2.4 ns of cells that the repair did not shorten further (flow's timing of the final layouts, `make path-classes`).

## Status

Closed in release 1.7:

- The derivative of 12 elements is laid out, checked and signed off at both grades beside the 16-element block: `SIGNOFF PASS` and the release bars for `dap_projector_e12` and `dap_projector_e12_130`, 11 macros, 49.6% of its placeable area at placement, register setup +0.240 ns at 130 MHz, no hold cell in the SRAM class and 75 in all, a drop of 0.14% and 0.15%, and every project check of `make signoff` with its damaged inputs (runs/026-derivative.rst, runs/027-release.rst).
- Release 1.6's four configurations were built again by the same run, and their final DEFs and netlists equal release 1.6's line for line (`make dropin-files`), `make dropin-compare`, `make dropin-spares` and `make dropin-arcs` against release 1.6's views and DEFs find them equal with no arc changed, and `runs/signoff.csv` gained only the derivative's rows (runs/027-release.rst).
- The base's rise of static drop from 0.09% to 0.17% in release 1.6 is traced to three clock tree buffers that its tree placed at the unfed ends of Metal1 rails beside macro keep-outs, not to the memory trunks or the grid; without them the base reads 0.11%, as `quad` does. The grid and the trunks were left as they are (runs/025-release-findings.rst).
- The base's port reset latch borrows 0.367 ns more than in release 1.5 because the tree stage's repair put a slower hold cell on its `D` pin, and the clear pins behind it lost 0.96 ns of recovery to that cell and to a reset tree that the same repair grew from 94 to 141 buffers; `quad`'s closing-edge hold fell to +0.058 ns because release 1.6's repair found it above its 0.05 ns margin and added no hold cell. The plan now says which checks hold these margins (runs/025-release-findings.rst).
- The metal-only change stage is qualified on release 1.6's layouts, which the chip takes, and on the derivative's (`make eco-trial`).
- CI (`make test`) runs the derivative's lock, design and bench checks and passed with an empty HOME in a clean checkout of commit 7e36d20, whose tree differs from the release commit in documents and in `flow/metal_eco.mk`, which `make test` does not use, in 706 s.

Open or not run:

- The derivative's macros draw 6 to 18% more each than the base's in the workload run, whose macros are enabled more often at 12 elements; the cause was not traced.
- The derivative's equivalence proofs take the source's unknown drain data beyond its six beats as a free choice of the netlist, a weaker claim than the base's proofs make (runs/026-derivative.rst).
- The derivative's trial change took a cluster 250 um from the bus reset's buffer, and its longest new net is 286.4 um.
- The supply drop at the rail ends beyond the last via stack beside a macro depends on where the tree places a clock buffer; no placement rule or via stack was added, and the figures lie far inside the 3% limit.
- The margins of the port reset latch's paths follow each layout's repair; nothing in the flow holds the recovery of its clear pins above zero or its closing-edge hold above the repair's 0.05 ns.
- The register trees' leveling of branches after routing acts only where the latest branch lies within 0.10 ns of the mean, and the lift of a late group of port registers only where its upper net's driver stands within 150 um; a layout whose tree routes further apart would fail `make clock-plan` rather than pass.
- The memory leads at the slow corner follow from the padding cells' choice; the plan's slow windows are checked, not set.
- The unknown-value reset test never makes `quad`'s `s9_stamp` unknown, so it is not shown harmless, and `u_merge.slot_*`, `quad`'s `weight_q` and the bus reset's late `u_regs` fields cannot be made unknown, because a timed reset path shuts their clock gate first.
- Reset paths through clear pins still miss setup in most classes of the core reset and of the port reset at 130 MHz, at registers that a reset also clears and that their own clear holds (design review rows P2 to P4); the unknown-value test finds no output unknown or wrong from them.
- The unknown-value test judges the source with Verilog's semantics, in which an unknown condition takes the else branch.
- The rtl check rests 22 compare points of the base, 65 of `quad` and 22 of the derivative (`u_calib.s5_product` and its neighbours) on random cycles.
- Sign-off's rebuilt, levels and faults checks have nothing to judge: no view is committed, the block holds no hardened block and no project fault is listed.
- The register-by-register comparison of gated registers with release 1.0's source ran for three units only (release 1.1), and an image output register whose read is dropped keeps its older value (P1).
- Metal density is not checked and no metal fill is added; the chip's fill run covers the block (doc/integration.rst).
- The SRAMs' fast view is characterized at -55 C against the cells' -40 C.
- A timestamp that wraps while an image row goes unscrubbed for 2^31 ticks is a known limit (doc/design_review.rst, S6).

## Building and testing

The test command, which CI runs, is

    make test

It runs sign-off's lock, design, bench, coverage and mutant checks of the 118 MHz base, the lock, design and bench checks of the 130 MHz base and the lock and design checks of both `quad` configurations, the lock, design and bench checks of both `e12` configurations, the four-state reset check, the flow through detailed placement with its placement checks, equivalence of the placed netlist with the RTL, the early constraint check of both grades on the placed base and `quad` designs, the floorplan target check with its spare cells and control nets (and five damaged copies, which must fail), the scan shift simulation of the placed netlist, and the unknown-value reset test on the source of both revisions in the bench's four reset runs from the saved inputs, with release 1.4's source, which must fail the ready_p3 check alone. `make layout` builds the routed base design and its GDS in `build/layout`, and `make quad-layout` revision `quad` in `build/layout_quad`; both are built for 130 MHz (`CORE_PERIOD` 7.692 ns). `make signoff` rebuilds both revisions and runs the project's own checks: the four-state and scan shift runs of the placed and final netlists, the floorplan check, equivalence of each placed netlist with the RTL and of each routed netlist with its placed one, `make port-reset` on both revisions with its fault run, `make clock-agreement`, which fails when the revisions' mean register arrivals differ by more than 50 ps at any corner, `make clock-plan` on both revisions with `make clock-plan-fault`, and `make reset-x-checks` (the unknown-value reset test on the source and final netlists of both revisions, release 1.4's source, the check that the saved test inputs equal the layouts', and the test's own faults). It then runs the derivative's checks (`make e12-signoff-checks`) and the whole sign-off of the six configurations, in two waves of three (the 118 MHz grades, then the 130 MHz grades), in `build/signoff/dap_projector`, `dap_projector_130`, `quad`, `quad_130`, `e12` and `e12_130`, and splits the derivative's power by group. After it, `make handoff` writes the views for the chip (GDS, LEF, Liberty and SPEF of each corner, netlist, each grade's constraints as plain SDC for each corner, each grade's sign-off report, shift constraints) of both layouts and of the derivative into `build/handoff` and checks them, the constraints in OpenSTA alone against the block's own port slacks, and `make integration-figures` renews the measured tables of the integration notes. `make dropin-compare DROPIN_BUILD=<folder>` compares both revisions' views and final DEFs with those of an earlier release's build folder, `DROPIN_LAYOUT_base` and `DROPIN_LAYOUT_quad` name its layouts where the chip holds a metal-only change's, `DROPIN_OPTIONS="--without spares"` leaves the spares out, `make dropin-spares` states how the spare cells changed, `make dropin-arcs` prints the largest change of each port's timing-model arcs at each corner, and `make clock-agreement CLOCK_AGAINST="<base folder> <quad folder>"` sets the chip's mean register arrival beside an earlier release's (doc/integration.rst, "Drop-in against an earlier release"). `make port-reset` times the port reset's latch, the ready outputs behind it and the recovery and removal of its clear pins at both grades and fails on a miss, and `make reset-paths` times the paths from each synchronized reset and from the latch through the clear pins at both grades and lists the worst by class of endpoint without failing on a miss (runs/013-reset-paths.rst). `make bench-random-start` runs the reset runs of the bench from random starts in two states. `make base-layers BASE_LAYERS_AFTER=<gds>` compares every layer that is not metal or via between `BASE_LAYERS_BEFORE` (by default `build/layout/final.gds`) and the GDS after a metal-only change, and `make base-layers-fault` shows it failing. `make path-classes` lists the setup endpoints within a slack of the final layout by class of path, and `make hold-classes` classes the cells of hold repair by the path through each. `make clock-plan` prints each macro's clock lead and each port register's arrival against the mean at both corners and fails outside the memory clock plan and the port register window (doc/plan.rst, "Clock tree"), and `make lead-trial` lays out the base in `build/lead_trial` with every memory tree 30 ps later and fails on any hold cell in the SRAM class or any `A_DIN` pin below the repair's margin before repair. `make metal-eco ECO=NAME` and its companions make and check a metal-only change (section above), `make eco-trial` makes and checks the trial on both revisions and on the derivative, `make metal-eco-faults` shows the stage refusing four bad changes, and `make eco-pictures` draws changed layouts. `make reset-x` runs the unknown-value reset test (doc/plan.rst, "Unknown-value reset test"), and `make reset-x-fault` shows it failing on broken inputs. `make power-groups` splits the power of a sign-off run (folder `POWER_SIGNOFF_DIR`, by default `build/signoff/dap_projector`) by group into `POWER_GROUPS_FILE` (by default `build/layout/power_groups.rst`); with `LAYOUT_DIR=build/layout_quad` it splits revision `quad`'s.

The derivative has targets of its own: `make e12-rtl` copies the source into `build/e12/rtl` with the top's element count set to 12, `make e12-synth` and `make e12-layout` build it in `build/e12/synth` and `build/layout_e12` with its own plan (`LAYOUT_PLAN=e12`), insertion targets and pins, `make e12-signoff-checks` runs the project's checks of `make signoff` on it, `make e12-signoff` signs off both grades into `build/signoff/e12` and `e12_130`, `make e12-power-groups` splits its power, and `make e12-do-TARGET` runs any other target of the flow on it, such as `make e12-do-clock-plan`. `make signoff` builds and checks it with both revisions and signs off all six configurations side by side, `make handoff` writes and reads back its views into `build/handoff/dap_projector_e12`, and `make eco-trial` makes the trial change on all three layouts. `make dropin-files DROPIN_BUILD=<folder>` compares both revisions' final DEFs and netlists with an earlier release's line by line.

The tools the project needs are the installed `signoff` command (the project's sign-off: only `SIGNOFF PASS` is signed off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures, reports and the GDS merge, OpenSTA (`sta`) for reading the hand-off constraints alone, Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every build product and is never committed.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification, with floorplan, clocking and derived budgets |
| doc/interface.rst | ports, registers, tables and the outcome wherever requests meet |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/integration.rst | notes for the chip team, for both revisions and the derivative |
| runs/ | the table of runs and a record of each run that decided something |
