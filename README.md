# Yeadon-DAP elemental map projector

The projector (`dap_projector`) builds the element images of a scanning X-ray fluorescence microprobe while the scan runs. Detector events arrive on four 64-bit links, are calibrated to one of 512 energy channels, weighted by their channel's row of the element matrix and added into their pixel in 16 element images held in SRAM. Pixels that the scan has left are streamed out over AXI4-Stream, and the host loads the tables over AXI4-Lite. The block is built flat in IHP SG13G2 in an L-shaped outline with 14 SRAM macros, for a 118 MHz core clock and a 130 MHz grade on the same layout. It comes in two revisions, the base and `quad`, which adds a quadratic calibration term, and in a derivative of the base for 12 elements (`e12`) with 11 macros and an outline of its own.

<img src="doc/images/layout.png" width="320" alt="routed base layout">

The routed base layout of release 1.9, with the spare cells in white (`make layout`). The notch in the northeast is left empty for the chip's encoder and timing block. The derivative's layout is doc/images/layout_e12.png and revision `quad`'s is doc/images/layout_quad.png.

This is release 1.9, the commit that adds runs/031-release.rst. It fixes five faults of the scan's jump, flush and retirement logic, which every configuration shares (doc/design_review.rst, rows P15 to P19), and lays out the base, `quad` and the derivative again from that source on their frozen outlines. All six configurations are signed off by one `make signoff SIGNOFF_ARGS=--record` in a clean checkout of commit 3d669fe, with no configuration repeated, and by `signoff run --release` (runs/031-release.rst).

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
| 1.7 | 0779699 | the derivative of 12 elements beside release 1.6's unchanged layouts |
| 1.8 | 2df32ad | the drain select defined for every counter value, the derivative built again, one whole run of all six |
| 1.9 | the commit that adds runs/031-release.rst | five scan control faults fixed, new layouts of all three, one whole run of all six |

Each release is named by its commit and builds from it with the tools named in tools/README.rst. The repository holds no tags.

## Targets and results
The figures are from the whole run of commit 3d669fe (runs/031-release.rst), each grade's from its own sign-off run of the same layout, with release 1.8's in parentheses. The derivative's limits are the base's, with its own die area and without the power goals, which its chip sets.

| Target | Limit | Base 1.9 (1.8) | `quad` 1.9 (1.8) | `e12` 1.9 (1.8) |
|---|---|---|---|---|
| Core clock 118 MHz, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | 8.474 ns | met; sign-off's worst setup slack 0.000 ns (the latch), registers +1.070 ns (+1.027) | met; 0.000 ns, registers +0.997 ns (+0.908) | met; 0.000 ns, registers +0.970 ns (+0.916) |
| Core clock 130 MHz, same conditions | 7.692 ns | met; 0.000 ns (the latch), registers +0.288 ns (+0.245) | met; 0.000 ns, registers +0.215 ns (+0.126) | met; 0.000 ns, registers +0.188 ns (+0.131) |
| Bus clock, half the core clock | 16.948 ns and 15.384 ns | met | met | met |
| Hold, 50 ps uncertainty, every corner and mode, both grades | 0 ns | +0.050 ns (+0.048 ns) | +0.053 ns (+0.042 ns) | +0.050 ns (+0.051 ns) |
| Power at 118 MHz, typical corner, workload run | 52.4 mW base, 53.5 mW `quad`, none set for `e12` | 46.7 mW (46.9 mW) | 48.0 mW (48.5 mW) | 42.7 mW (42.5 mW) |
| Power at 130 MHz, same | 57.7 mW base, 58.9 mW `quad`, none set for `e12` | 51.4 mW (51.6 mW) | 52.9 mW (53.4 mW) | 47.0 mW (46.8 mW) |
| Scan shift, 8 chains | 40 ns (25 MHz) | met, placed and final netlists flushed | met | met |
| Port budgets (links 3.8, position 4.2, drain 3.4, AXI4-Lite 6.8 ns), both grades | as listed | met | met | met |
| Port registers within the plan's window about the mean arrival (slow corner) | inputs -0.10 to +0.20 ns, outputs -0.20 to +0.10 ns | -0.076 to +0.095 ns (-0.069 to +0.079) | -0.075 to +0.151 ns (-0.074 to +0.083) | -0.068 to +0.065 ns (-0.076 to +0.069) |
| Mean register arrival, `quad` against base, worst clock and corner | 50 ps | 25 ps (34) | 25 ps (34) | not compared |
| Throughput, core cycles per accepted event outside drain slots | 2.0 | 2.0 | 2.0 | 2.0 |
| Link register to image write | 16 cycles | 12 lone, 18 six on one link, 107 four links every cycle: missed under load | 13, 19, 108: missed under load | 12, 18, 113: missed under load |
| Synthesized cells | 1.5 times the planned size (45,000 and 40,500 for `e12`) | 24,805 (24,121) | 27,305 (27,100) | 22,211 (21,563) |
| Spare cells, with their tie cells | about 2% of the synthesized cells | 492 (none taken), 205 | 492 (none taken), 205 | 444 (none taken), 185 |
| Die area (bounding box) | 5,168,300 to 5,168,500 um2; 4,288,760 to 4,288,960 um2 for `e12` | 5,168,427 um2, unchanged | 5,168,427 um2, unchanged | 4,288,861 um2 (2,059.20 x 2,082.78 um), unchanged |
| Utilization of the placeable area, placed, spares included | at most 53% | 50.3% (49.6%) | 53.0% (52.4%) | 50.5% (49.7%) |
| Static IR drop per rail, 118 and 130 MHz | 3% | 0.24%, 0.27% (0.17%, 0.19%) | 0.13%, 0.14% (0.11%, 0.12%) | 0.15%, 0.17% (0.14%, 0.15%) |
| Hold repair cells, SRAM class and all | none set | 0, 38 (0, 155) | 0, 65 (0, 91) | 0, 107 (0, 61) |
| Macros | 14, 11 for `e12` | 14 | 14 | 11 |
| DRC and LVS (kit decks, no waiver), router markers | 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| Coverage, lines and branches | 90% | 99.3%, 97.6% | 99.7%, 98.2% | 99.3%, 97.6% |
| Mutants caught, all and control | 85%, 70% | 100%, 90% at 118 MHz, 100%, 90% at 130 MHz | 100%, 90% at 118 MHz, 100%, 90% at 130 MHz | 100%, 90% at 118 MHz, 100%, 90% at 130 MHz |

Sign-off's worst setup slack is, in every configuration, that of the data pin of the latch `u_port_reset`, which is zero by construction (release 1.5). The register figures are the worst register setup slack in the flow's path classes of the final layouts, timed at each grade's period with the flow's extraction (runs/031-release.rst). The drop is measured with the chip's TopMetal2 straps crossing the block's TopMetal1 straps every 100 um (doc/integration.rst, "Power"). Latency comes from the bench (`test=full_load`, a lone event on an even cycle, six events on one link, and four links valid in every cycle with the position 300 pixels ahead), utilization from the floorplan check on the placed design, and the port register window and the mean arrival from `make clock-plan` and `make clock-agreement`.

## Status
Closed in release 1.9 (runs/030-scan-faults.rst, runs/031-release.rst):
- One `make signoff` of the released source and flow from a clean checkout ended in `SIGNOFF PASS` for all six configurations, with every project check passing and no configuration run again, in 109 minutes with at most 34.8 GB of memory in use.
- Five faults of the scan control that every configuration shares (doc/design_review.rst, rows P15 to P19): a jump, or a flush beyond the window, taken while a drain was in flight drained one pixel too few; a `FLUSH` beside a position update that starts a jump was answered OKAY and lost, or left the scan in JUMP; drains fell below one every 8 cycles under full link load, and stopped with a position that steps back now and then; an update during a jump dropped every event at the scan position. Each has a test that fails on release 1.8's source and passes on this one, and doc/interface.rst, "Scan control", states the changed behaviour.
- The three layouts are built again from the changed source on their frozen outlines. `calib` is fenced beside its table macro, and the repair after routing holds every port register inside the plan's window (doc/plan.rst, "Clock tree").
- The interface specification and the integration notes state ten more points: the skew that `clk_bus` may have against `clk_core` at each edge and corner, events at the edge of a position update and held during a jump, one access at a time and read before write on AXI4-Lite, reads of one clock edge, `IDLE_LIMIT` = 0, `FLUSH_PIXEL` during a flush, the unused upper word at an odd element count, and the ready outputs after a bus reset.

Closed in release 1.8: the drain select defined for every counter value, the derivative built again with a buffer at a far register tree root, its macro power traced, and the metal-only change stage qualified on its layout (runs/028-drain-select.rst, runs/029-release.rst).

Closed in release 1.7: the derivative laid out and signed off, release 1.6's layouts built again unchanged, release 1.6's findings traced and the metal-only change stage qualified on the derivative (runs/026-derivative.rst, runs/027-release.rst, runs/025-release-findings.rst).

Open or not run:
- Link register to image write is within the required 16 cycles only for an event that waits for no other (12 cycles in the base, 13 in `quad`). Six events on one link take up to 18 cycles (19), and with four links valid in every cycle up to 107 (108, and 113 at 12 elements), as `test=full_load` reads `MAX_LATENCY`. No event is lost, because a pixel is drained only once every event that entered a link register before the position passed it has been issued.
- `signoff run --release`, `make handoff`, `make integration-figures` and `make dropin-compare` were not run on release 1.9's layouts, so doc/integration_figures.rst and the hand-off views of doc/integration.rst are release 1.8's (runs/031-release.rst).
- The trial metal-only change was not run on these layouts, because its patch and gates fit release 1.8's source and layouts only. It runs at commit 2df32ad (eco/metal/README.rst).
- No build of release 1.8 was at hand to compare with. The outline, pins and macro places are the frozen ones, which the floorplan check judges on all three layouts.
- The ten statements added to the specification and the integration notes were checked against the source by reading it, and no test was added for them. The skew limits come from `make clock-skew` on the delivered layouts.
- Two control mutants of the new third retirement record survive in every configuration's 118 MHz draw: the pull-back of record C taken with its zero-distance term inverted (`rtl/image_ctrl.sv`, `beyond` in `record_c_next`), and record C's age held still (`aged_c`). The first leaves record C where it was on a backward move, which can let a pixel that the position left drain before its own wait is over; the second only delays C's wait once it becomes B. No test yet steps the position back while three records are held, which is what catching them needs.
- The plan's corrected power estimate of the derivative leaves 1.1 mW at each grade, in the lane registers, the clock tree and other logic, unexplained (doc/plan.rst, "Derivative of 12 elements").
- The last-time table's scrub reads in idle slots go on after the scrub has passed over every row while the reference time stands still, when they can clear nothing. Their number follows the time the block is stopped, not the element count, so they are left for a later base-layer revision.
- The drain select bench runs the drain unit alone, not the top, and loads the beat counter by forcing it, not by a scan shift.
- A register tree root that the tree builder places more than 400 um from the clock port gets a buffer beside the port (doc/plan.rst, "Derivative of 12 elements"). The distance is a rule of thumb, checked on the three layouts only.
- The supply drop at rail ends beyond the last via stack beside a macro depends on where the tree places a clock buffer. No placement rule or via stack was added, and the figures lie far inside the 3% limit.
- The port reset latch's margins follow each layout's repair. Nothing in the flow holds the recovery of its clear pins above zero or its closing-edge hold above the repair's 0.05 ns.
- The register trees' leveling after routing acts only where the latest branch lies at least 0.10 ns below the insertion target, and the lift of a late port group only where its upper net's driver stands within 250 um. Past these, a late register is lifted past its leaf and its buffers made `buf_16`. A layout whose tree routes further apart would fail `make clock-plan`.
- The memory leads at the slow corner follow from the choice of padding cells. The plan's slow windows are checked, not set.
- The unknown-value reset test never makes `quad`'s `s9_stamp` unknown, so it is not shown harmless. `u_merge.slot_*`, `quad`'s `weight_q` and the bus reset's late `u_regs` fields cannot be made unknown, because a timed reset path shuts their clock gate first.
- Reset paths through clear pins still miss setup in most classes of the core reset and of the port reset at 130 MHz, at registers that a reset also clears and that their own clear holds (design review rows P2 to P4). The unknown-value test finds no output unknown or wrong from them.
- The unknown-value test judges the source with Verilog's semantics, in which an unknown condition takes the else branch.
- The rtl check rests 22 compare points of the base, 65 of `quad` and 22 of the derivative (`u_calib.s5_product` and its neighbours) on random cycles.
- Sign-off's rebuilt, levels and faults checks have nothing to judge, because no view is committed, the block holds no hardened block and no project fault is listed.
- The register-by-register comparison of gated registers with release 1.0's source ran for three units only (release 1.1), and an image output register whose read is dropped keeps its older value (design review row P1).
- Metal density is not checked and no metal fill is added. The chip's fill run covers the block (doc/integration.rst, "Metal fill").
- The SRAMs' fast view is characterized at -55 C against the cells' -40 C.
- A timestamp that wraps while an image row goes unscrubbed for 2^31 ticks is a known limit (doc/design_review.rst, row S6).

## Building and testing
The test command, which CI runs, is `make test`. It runs sign-off's lock and design checks of all six configurations, with the bench of four of them and coverage and mutants of the 118 MHz base, the flow through detailed placement with its placement and floorplan checks, equivalence of the placed netlist with the RTL, the early constraint check of the placed base and `quad`, the scan shift simulation, the drain select bench and the reset tests. The main targets are below, and every target with its variables is listed in doc/make_targets.rst.

| Target | Action |
|---|---|
| `make test` | the CI checks above |
| `make layout`, `make quad-layout`, `make e12-layout` | routed layout and GDS of the base, `quad` or the derivative in `build/`, for 130 MHz |
| `make signoff` | rebuilds the three layouts, runs the project's checks and signs off the six configurations |
| `make handoff` | hand-off views of the three layouts in `build/handoff`, read back and checked |
| `make dropin-compare DROPIN_BUILD=<folder>` | views and final DEFs against an earlier release's build (doc/integration.rst, "Drop-in against an earlier release") |
| `make metal-eco ECO=NAME` | a metal-only change on spare cells (doc/integration.rst, "Spare cells and metal-only changes") |
| `make clock-plan` | memory clock leads and port register arrivals against the plan's windows |
| `make clock-skew` | the skew of `clk_bus` against `clk_core` that the final layouts allow (doc/integration.rst, "Clocks") |

The tools the project needs are the installed `signoff` command, which is the project's sign-off (only `SIGNOFF PASS` is signed off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures, reports and the GDS merge, OpenSTA (`sta`) for reading the hand-off constraints alone, Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every build product and is never committed.

## Documents
| Document | Contents |
|---|---|
| doc/plan.rst | the specification, with floorplan, clocking and derived budgets |
| doc/interface.rst | ports, registers, tables and the outcome wherever requests meet |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/integration.rst | notes for the chip team, for both revisions and the derivative |
| doc/make_targets.rst | every make target with its variables |
| runs/ | the table of runs and a record of each run that decided something |
