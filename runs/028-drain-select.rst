Drain select, derivative clock root and macro power
===================================================

This record gives the runs on the working tree that led to release 1.8: the drain's beat select defined for every counter value, the derivative laid out again from that source, and the derivative's macro power traced. Layouts ran on eight threads in ``build/``. Record 029 gives the whole run that built all three layouts again from a clean checkout.

Drain beat select
-----------------

``drain_stream`` sends ``send_sums[beat*64 +: 64]``. The beat counter has three bits at every element count from 12 to 16, while the buffer holds six beats at 12 elements and seven at 13 and 14. After a reset the counter never passes the last beat, but a scan shift can leave any value in it, and then counts 6 and 7 at 12 elements selected past the buffer's end, where the source's value is unknown. Release 1.7 therefore proved the derivative's netlists with the source's unknowns as any value that served the netlist, because with them as free inputs the proof had no answer on all 64 bits of ``drain_tdata`` (run record 026).

The select now takes a vector of eight beats, whose beats past the last are zero. At 15 and 16 elements the counter's eight values are all beats, and a generate branch keeps the old assignment. Synthesis of the changed source gave netlists of the base and ``quad`` equal to release 1.7's byte for byte, and the derivative's fell from 21,703 to 21,574 cells, since the select no longer carries logic for the unknown beats.

``make drain-select`` runs the drain unit in four states at each element count from 12 to 16. It forces the beat counter to each of its eight values with no buffer full, as a shift can leave it, releases it and sends two pixels, and checks every beat of both for known and expected data, ``drain_tlast`` and ``drain_tuser``. On the changed source every run passed (84 beats at 12 elements, 92 at 13 and 14, 100 at 15 and 16). The same bench on a copy with release 1.7's select (``tests/drain_select/release_1v7.patch``) failed at 12, 13 and 14 elements on unknown data past the last beat alone, and passed at 15 and 16::

    FAIL 860000 pixel 13 count 6: drain_tdata is unknown (xxxxxxxxxxxxxxxx)
    FAIL 869000 pixel 13 count 7: drain_tdata is unknown (xxxxxxxxxxxxxxxx)
    FAIL 1030000 pixel 15 count 7: drain_tdata is unknown (xxxxxxxxxxxxxxxx)
    DRAIN-SELECT FAIL 3 errors

The target expects that copy to fail at 12 elements at counts 6 and 7 and nowhere else. A run of the pass target on that copy failed, as it must. The derivative's equivalence jobs are back on the base's setting, with an unknown of the source as a free input, and both proofs of the derivative's layout (placed netlist against the source, routed against placed) ended EQUIVALENT.

Derivative's clock root
-----------------------

The first layout of the changed derivative stopped in the first repair after routing::

    clock insertion image_memories fast: 0.490 ns, target 0.455 ns
    Error: eco.tcl, 125 clock insertion: image_memories reaches 0.490 ns at the fast corner, not the target 0.455 ns

Padding can only add delay, so a tree that arrives later than its target cannot be brought to it. The tree stage's log already showed every memory tree about 50 ps later at the fast corner than in release 1.7 (image 0.515 against 0.465 ns, ``u_last`` 0.462 against 0.408 ns) with the same trees below the roots (14 buffers, 816 ps in the builder's report in both). The difference lay ahead of the roots. The memory roots stand beside the clock port on the port's net, and the register tree's root hangs on the same net. The tree builder had placed that root at (836.2, 842.9) um, 931 um from the port, where release 1.7 had it 158 um away and the base and ``quad`` 245 um. The wire to it loaded the port's net, and the registers' mean came 0.065 ns below its fast target as well.

Moving the register root beside the port put the memory trees back on their targets, but the root then drove two halves of a tree balanced from the die's middle, and the register branches came out up to 0.25 ns apart, too far to be brought level (none was, since the latest lay more than 0.10 ns above the mean). That layout was not kept. The flow now leaves the root where the builder balanced the tree and, where it lies more than 400 um from the port, drives it from a ``buf_16`` beside the port (``flow/cts.tcl``, doc/plan.rst, "Derivative of 12 elements"). The base and ``quad`` roots are 245 um away, and their layouts from the changed flow equal release 1.7's byte for byte (tree stage, routed and final DEFs and final netlists).

================================== ============== ================= ================= ===============
Figure (flow, 130 MHz layout)      ``e12`` 1.7    root unchanged    root moved        port buffer
================================== ============== ================= ================= ===============
Register root from the port        158 um         931 um            beside it         931 um, buffer
Image tree, fast, before padding   0.465 ns       0.515 ns          0.453 ns          0.453 ns
Branches brought level             2 of 3         6 of 8            0 of 8            2 of 4
Registers' mean, slow and fast     2.752, 1.153   2.758, 1.155      2.736, 1.209      2.746, 1.189
Image tree after routing, fast     0.437 (0.453)  0.490 (0.455)     0.508 (0.509)     0.496 (0.489)
Setup after the first repair       +0.265         stopped           +0.084            +0.086
Hold after the first repair        +0.037         stopped           +0.034            +0.049
Setup, final (path classes)        +0.240         stopped           not run           +0.131
================================== ============== ================= ================= ===============

The image tree's figure after routing gives its target in parentheses, and the setup and hold rows are the worst register slacks of the flow's timing at 130 MHz. On the final layout of the last column, ``make clock-plan`` found every macro within the plan: image leads 0.687 to 0.702 ns fast and 1.573 to 1.603 ns slow, table leads 1.176 to 1.257 ns slow, ``u_last`` 0.581 and 1.369 ns, and the worst ``A_DIN`` hold before repair +0.228 ns (``u_matrix[0]``), +0.284 ns for the image macros. The flow's final timing gave a worst register setup slack of +0.131 ns at 130 MHz, and ``make path-classes`` a worst classed endpoint of +0.134 ns, ``pos_pixel[2]`` into ``u_image_ctrl.jump_end``, 2.43 ns of cells, whose register arrives 0.088 ns before the mean, inside the input window's -0.10 ns. Release 1.7's derivative had +0.240 ns at the core reset's gate of ``link3_ready``. ``make hold-classes`` found 61 hold cells, none in the SRAM class (1 shift, 18 register, 41 port input, 1 with no path) against 75 in release 1.7. ``make e12-signoff-checks`` passed on this layout in 6 minutes, with the floorplan check at 49.7% utilization and the farthest register 203.7 um from a cluster (``u_calib``). ``make e12-signoff`` then ended in ``SIGNOFF PASS`` at both grades (30 checks passed each), with 21,563 synthesized cells in sign-off's count, hold +0.051 ns and 42.50 and 46.82 mW, against release 1.7's 21,692 cells and 43.03 and 47.40 mW.

Macro power of the derivative
-----------------------------

Release 1.7's derivative drew 18.70 mW in its six image macros at 118 MHz against the plan's estimate of 15.90 mW, the base's 21.20 mW scaled by six macros of eight, and sign-off's activity had every macro enabled more of the time than in the base (``u_image[0]``'s ``A_MEN`` 61.4% against 56.0%). ``make macro-access`` runs the bench's workload test on the source at 16 and 12 elements with a monitor bound into the top that classes every cycle in which a macro is enabled by the merge slot behind it, and fails on a cycle with no cause. Both runs passed with every cycle classed, and ``make macro-access-fault``, whose monitor has lost the drain read, stopped with 3,664 unclassed cycles, as it must.

Each macro is accessed as often at 12 elements as at 16. The power figure, though, is the mean over the whole workload run (``workload_ns`` of 308,814 ns in the base's report against 282,036 ns in the derivative's), which also loads the tables and reads image rows back over AXI4-Lite, and that traffic follows the macro count:

================================ ============ ============
Per macro, whole workload run    16 elements  12 elements
================================ ============ ============
Image macro, event read          9,200        9,210
Image macro, event write         9,263        9,263
Image macro, drain read, clear   457, 457     457, 457
Image macro, clears              1,024        1,024
Image macro, host read           24           24
Image macro, enabled             20,425       20,435
Matrix macro, event read, write  9,263, 128   9,263, 128
``u_cal``, event read, write     9,263, 64    9,263, 64
``u_last``, scrub reads          8,317        6,824
Core cycles of the run           36,220       33,234
================================ ============ ============

The run at 12 elements holds 176 fewer host accesses and is 2,986 cycles shorter (3,160 in sign-off's netlist run), so each macro is enabled 1.09 times as often per cycle. Within the bench's 16,448-cycle window the counts are equal. The image reads differ by 10 because the bench's random pixels differ after the shorter matrix load, so forwarding saved 53 reads instead of 63. Each macro's power grows faster than its duty because the power analysis weights the clock pin's energy for each state of ``A_MEN``, ``A_WEN`` and ``A_REN`` by the product of the three duties. Scaled by that product, the base's macros give the derivative's within 1%, and the plan's estimate becomes 42.0 mW at 118 MHz and 46.2 mW at 130 MHz, against 43.0 and 47.4 mW at sign-off (doc/plan.rst, "Derivative of 12 elements").

No access without a function was found. Every enabled cycle carries an event, a drain, a clear, a host access or a scrub read, and no image read was issued where forwarding applies. The last-time table's scrub reads in idle slots can clear nothing once the scrub has passed every row while the reference time stands still, but their number follows the time the block is stopped, not the element count, so no change elaborates away at 16 elements, and they are listed for a later base-layer revision.

Not checked: the counts come from the simulator on the source, while sign-off runs the netlist in Verilator with another random stream, whose runs are 0.1 to 0.6% longer. They agree exactly on the matrix and calibration macros and within 10 cycles on the image macros. The remaining 1.1 mW of the estimate, in the lane registers, the clock tree and other logic, was not analysed, and how many idle scrub reads found nothing to clear was not counted. The drain select bench drives the drain unit alone, and forces the counter rather than shifting it in.
