SRAM-class hold cells and release 1.0's pins
============================================

Run record 011 (130 MHz speed grade, section "Fixes by cause") found that release 1.0's pins added about 470 hold cells against the pin placer's pins, mostly in the SRAM class, and left the dependence untraced. This record traces it on the release 1.3 candidate (commit b2641d5, base revision, with spare cells) built for 7.692 ns. The released layout keeps release 1.0's pins. A trial layout of the same netlist was built with ``LAYOUT_PIN_DEF`` empty, so that the pin placer places the pins, and both layouts were classed by ``make hold-classes``. Nothing in the repository was changed for it.

Hold cells by class
-------------------

Cells are classed by the worst hold path through each at the fast corner, with the test inputs free as hold repair sees them. "Needed" counts the cells whose path would fail hold without them.

================================ ==== ========== ======= ======== ==== ===== ======
Layout                           Scan Reg to reg Port in Port out SRAM Total Needed
================================ ==== ========== ======= ======== ==== ===== ======
release 1.0's pins (as released) 31   80         53      0        91   255   7
pin placer's pins (trial)        83   31         56      20       157  347   82
================================ ==== ========== ======= ======== ==== ===== ======

The SRAM and total lines of ``hold_classes.txt`` with the test inputs free, released layout first::

    into or out of an SRAM       91       4.5 ns       +0.044 ns       3
    every class                 255      15.5 ns       +0.047 ns       7

    into or out of an SRAM      157      12.5 ns       +0.019 ns      75
    every class                 347      25.2 ns       +0.034 ns      82

On the present flow the effect is reversed. The placer's pins carry 66 more SRAM-class cells and 92 more in all. Record 011's figures came from the flow before hold repair was limited to the ends that miss its margin, and that flow was not rebuilt here.

Where the SRAM class sits
-------------------------

In both layouts every SRAM-class cell lies on an ``A_DIN`` pin of ``u_image[6]`` or ``u_image[7]``, the upper pair of the east column. Every such path starts at a lane sum register (``u_image[N].u_lane.g_element[k].sum``), which drives ``A_DIN`` with no logic between. All these cells were inserted by the first repair after routing. No cell sits on another macro, on ``A_BM``, ``A_ADDR``, ``A_WEN``, ``A_MEN`` or ``A_REN``, or on a read path from ``A_DOUT`` into the output registers (``image_q`` of each lane, ``cal_q`` and ``last_q`` of ``u_calib``, ``matrix_q`` of ``u_matrix_fetch``), which keep more than 1.4 ns of hold slack.

======= ========== ================== ==== =====
Macro   Pin group  Layout             Pins Cells
======= ========== ================== ==== =====
image 6 ``A_DIN``  release 1.0's pins 20   39
image 7 ``A_DIN``  release 1.0's pins 28   52
image 6 ``A_DIN``  pin placer's pins  56   87
image 7 ``A_DIN``  pin placer's pins  58   70
======= ========== ================== ==== =====

The hold of every SRAM pin was timed at the fast corner on the view from which that repair starts: the routed stage with its extraction, and the trees padded again to their targets, before the repair inserts anything. The worst slack of each pin group, in ns, over images 6 and 7 and over the other 12 macros:

=================================== ========= ======== ========== ========= ========= ========= ==========
Pins                                ``A_DIN`` ``A_BM`` ``A_ADDR`` ``A_WEN`` ``A_MEN`` ``A_REN`` ``A_DOUT``
=================================== ========= ======== ========== ========= ========= ========= ==========
release 1.0's pins, images 6 and 7  +0.026    +0.398   +0.254     +0.512    +0.494    +0.461    +1.759
release 1.0's pins, other macros    +0.062    +0.154   +0.342     +0.386    +0.351    +0.383    +1.532
pin placer's pins, images 6 and 7   -0.007    +0.270   +0.262     +0.321    +0.297    +0.317    +1.769
pin placer's pins, other macros     +0.083    +0.091   +0.259     +0.292    +0.257    +0.287    +1.450
=================================== ========= ======== ========== ========= ========= ========= ==========

Of the 864 ``A_DIN`` pins, 550 (release 1.0's pins) and 557 (placer's pins) are driven from a register through buffers alone. These are almost all the pins of the image macros, all of ``u_last`` and a few of the matrix macros. The count hardly differs between the layouts, and only the image pins come near the margin.

Cause
-----

The hold slack of a sum register into ``A_DIN`` at the fast corner is its clock arrival plus the clock-to-output and the wire, less the SRAM clock arrival, the macro's hold time and the 0.05 ns uncertainty. The hold time on these pins averages 0.36 ns and grows as the data edge gets sharper. Means over the 64 pins of each macro on the repair's starting view, in ns, with early launch and late capture:

================== ===== ====== ========= ============ ===== ============== ============
Layout             Image Launch ``A_CLK`` Hold + unc.  Data  Median slack   Under margin
================== ===== ====== ========= ============ ===== ============== ============
release 1.0's pins 6     1.116  0.816     0.411        0.175 +0.060         19
release 1.0's pins 7     1.117  0.817     0.411        0.167 +0.056         25
pin placer's pins  6     1.130  0.849     0.415        0.168 +0.030         56
pin placer's pins  7     1.119  0.849     0.414        0.169 +0.021         58
================== ===== ====== ========= ============ ===== ============== ============

Launch, data delay and hold time differ by 14 ps at most between the layouts. The sum registers lie 77 to 86 um from their pins in the released layout and 74 to 80 um in the trial, with 94 to 123 um of routed wire, so path length is not the cause. The SRAM clock is. It reaches images 6 and 7 32 to 33 ps later in the trial. In the released layout the median slack of these pins is within 10 ps of the repair's 0.05 ns margin, so that shift carries most of the 128 pins across it. Shifting the released layout's slacks of these pins by 32 ps puts 114 under the margin, which is the trial's count, and shifting the trial's back by 32 ps leaves 37 against 44. Near the margin about three pins change side for every picosecond.

The 32 ps has two parts:

- The memory tree's lead is set at the slow corner only. The flow pads the memory tree to 1.1 ns ahead of the registers' mean arrival there, and both layouts hold it (1.099 ns). At the fast corner the lead is whatever the tree gives, 0.504 ns in the released layout and 0.482 ns in the trial, because the padding cells and trunk wires of the two trees scale differently between the corners. This makes every memory about 18 ps later in the trial.
- The branch to the east column is later in the trial. Its trunk net (``clknet_2_1_0_clk_core_sram``) was routed south around the lower channel, 808 um against 576 um, and images 6 and 7 come 24 ps after the memory mean against 12 ps in the released layout.

================== ================== ================== ================= ===================
Layout             Memory lead, slow  Memory lead, fast  Images 6 and 7,   ``clknet_2_1_0``
                                                         lead, fast        wire
================== ================== ================== ================= ===================
release 1.0's pins 1.099 ns           0.504 ns           0.492 ns          576 um
pin placer's pins  1.099 ns           0.482 ns           0.458 ns          808 um
================== ================== ================== ================= ===================

Three things keep images 6 and 7 nearest the margin in both layouts. Their ``A_CLK`` is the latest of the memory tree. Their sum registers, behind the lanes' clock gates, are clocked early. In the released layout the sum registers of images 4 to 7 arrive about 90 ps ahead of the registers' mean at the fast corner (1.177 to 1.181 ns against 1.271 ns) and 50 to 85 ps ahead of those of images 0 to 3. In the trial those of images 6 and 7 arrive 75 and 87 ps ahead of the mean. Each sum register drives its pin over about 80 um with no logic, so the data edge is sharp, which raises the macro's hold time.

The pins enter only through placement and routing. With the placer's pins the clock port lies 24 um further west (932.16 um against 956.16 um), and the memory tree's root stands beside it. The link pins move by 96 to 201 um on average along the west edge, the drain pins by 8 um and the AXI4-Lite pins not at all. None of them lies near images 6 and 7. The SRAM class count therefore follows the pins no more than any other change that moves placement and routing. The flow itself is repeatable: the trial below, which changes nothing before the clock tree, gave the same design as the released layout up to detailed placement.

Trial with a longer memory lead
-------------------------------

A larger lead moves every ``A_DIN`` pin away from the margin at once. The released netlist and pins were laid out again with ``LAYOUT_MEMORY_LEAD=1.25`` given to make, so that the memory tree is padded to 1.65 ns at the slow corner. The setting in the repository was not changed. Slack into and out of the memories is the flow's timing of the final layout, and the last rows are sign-off's slack check (``--only slack``) of each layout at both grades.

================================================ ========================= ====================
Figure                                           Lead 1.1 ns (as released) Lead 1.25 ns (trial)
================================================ ========================= ====================
Hold cells, SRAM class                           91                        0
Hold cells, every class                          255                       195
Memory lead at the fast corner                   0.504 ns                  0.572 ns
Worst ``A_DIN`` of images 6 and 7, before repair +0.026 ns                 +0.106 ns
Worst setup into a memory                        +1.335 ns                 +1.047 ns
Worst setup from ``A_DOUT``                      +0.999 ns                 +1.130 ns
Registers' mean arrival, slow and fast           2.902, 1.271 ns           2.876, 1.283 ns
Sign-off setup and hold, 130 MHz                 +0.094, +0.045 ns         +0.140, +0.049 ns
Sign-off setup and hold, 118 MHz                 +0.876, +0.045 ns         +0.922, +0.049 ns
================================================ ========================= ====================

The worst setup into a memory is ``u_matrix[2]`` ``A_WEN`` as released and ``u_last`` ``A_ADDR[7]`` in the trial. Sign-off's clocks and electrical checks also passed on the trial at 130 MHz. The median ``A_DIN`` slack of images 6 and 7 before repair is +0.135 and +0.141 ns, so a shift of 32 ps such as the one above would leave them above the margin. The trial's memory tree came out in another order, with images 0 and 1 earliest and the matrix macros latest.

The registers' mean arrival stayed within the flow's 0.10 ns tolerance, but at 24 ps below the slow target it uses about half of the 50 ps that ``make clock-agreement`` allows between revisions. A lead of about 1.25 ns is the expected fix. It has to be set for both revisions and checked with a clock agreement run and a whole sign-off of both grades before it is kept. A target at the fast corner for the memory tree, beside the slow one, was not tried. The padding cells seen here take 0.42 to 0.44 of their slow delay at the fast corner, much as the tree does, so padding alone can add little lead at the fast corner.

Run times and what was not checked
----------------------------------

Each layout took 5 to 7 minutes on 8 threads, ``make hold-classes`` about 20 s, and each sign-off check 2 to 4 minutes. The per-pin figures come from a scratch script of the flow's timer, which is not kept in the repository.


- Revision ``quad`` was not traced, and the trial was not built for it, so clock agreement with the longer lead was not run.
- Each pin set was laid out once. How far the class count moves between layouts that differ only in such incidental routing was not measured beyond this pair and the trial.
- Record 011's flow, which padded ends that met the margin, was not rebuilt, so its figure of 470 cells was not traced.
- Sign-off's timing was not run on the pin placer's trial, and only its slack, clocks and electrical checks were run on the trial with the longer lead.
- The hold time of a pin depends on its data edge, which the repair's cells change. The slacks above are therefore taken before the repair, not from the final layouts.

Released layout
---------------

The released layouts of release 1.3 (commit df2a705 and later) tie the spare flops' clocks (run record 015), so their trees and placement differ from the layout traced here. The released base holds 279 hold cells, 15 of them in the SRAM class (``make hold-classes`` on the release run's layout, run record 018), against 91 here, which fits the sensitivity found above: a few picoseconds of SRAM clock move many ``A_DIN`` pins across the repair's margin.
