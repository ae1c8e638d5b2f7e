First synthesis and element count
=================================

Run ``make synth`` at commit a24fbe0, on the full RTL with ``NUM_ELEMENTS`` = 16, at the slow corner. The netlist holds 24,605 cells, 7,775 of them registers, and 2.572 mm2 including the 14 macros (2.034 mm2). Standard cells take 0.538 mm2, against 0.55 mm2 in the plan.

========================= ========== ======= ==========
Unit                      Instances  Cells   Area (um2)
========================= ========== ======= ==========
image_lane                8          6,967   138,021
link_rx                   4          2,818   131,734
event_merge               1          2,751   33,916
calib                     1          2,664   48,755
image_ctrl                1          2,530   44,515
ctrl_regs                 1          2,301   37,962
drain_stream              1          2,305   68,122
top level                 1          876     7,233
matrix_fetch              1          568     18,431
axil_slave                1          353     6,970
macro wrappers            14         370     2,033,711
clock_gate                62         98      2,261
reset_sync                2          4       196
========================= ========== ======= ==========

Only 15 or 16 elements give 14 macros (eight image and four matrix macros). Scan flops, the clock tree and repair add roughly 15 to 25% to the synthesized count, which brings 16 elements near the planned 30,000 placed cells, so ``NUM_ELEMENTS`` stays at 16. The placed count is recorded with the first placement.

The estimate of the layout that synthesis makes meets 8.474 ns with 0.007 ns to spare. Its latest path closes the accumulate loop in ``u_image[4].u_lane`` (forward select, saturating add, sum register). Timing by wire load alone, before any repair, shows a worst slack of -1.68 ns and a total of -133 ns, which placement repairs.
