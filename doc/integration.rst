Integration notes
=================

The projector (``dap_projector``) is a flat hard block in IHP SG13G2 with an L-shaped outline. It is placed with the chip's encoder and timing block in its northeast notch. Two revisions (base and ``quad``) share the outline, pins, macros and power grid, so the chip can take either without change. The outline is fixed at RTL freeze, which has not happened yet, and its size will be entered here from the runs (about 1,920 by 2,520 um as first planned).

Nothing of the block lies in the notch, neither cells nor wires nor straps. The encoder and timing block sits there beside its pads and drives the scan position into the notch's upright edge.

Ports and sides
---------------

============================= ================================ ====== ======= ========== =====================
Interface                     Edge                             Pins   Layer   Clock      External delay (func)
============================= ================================ ====== ======= ========== =====================
Event links 0 to 3            west, along the west arm         264    Metal3  clk_core   3.8 ns in and out
Scan position                 notch, upright edge near the     21     Metal3  clk_core   4.2 ns in
                              inner corner
Drain (AXI4-Stream)           east, along the south arm        87     Metal3  clk_core   3.4 ns in and out
Control (AXI4-Lite)           east, along the south arm        114    Metal3  clk_bus    6.8 ns in and out
Clocks and resets             south, below the inner corner    4      Metal4
Test                          south, below the inner corner    18     Metal4  shift      10 ns in and out
============================= ================================ ====== ======= ========== =====================

Delays count from the mean clock arrival at the block's registers. Each port is driven as by an ``sg13g2_buf_4`` and loaded with 20 fF. The signals and registers are specified in the interface specification.

Clocks
------

``clk_core`` runs at 118 MHz (8.474 ns). ``clk_bus`` (16.948 ns) must be ``clk_core`` divided by two in the chip's clock generator, with its rising edges aligned to those of ``clk_core`` at the block boundary, because the block times paths between them as synchronous and has no synchronizer on them. Both clocks must run whenever either reset is asserted. In shift, the tester clock of 25 MHz drives both clock ports.

Resets
------

``rst_core_n`` and ``rst_bus_n`` are active low and may be asserted and released at any time. Each is synchronized inside the block, assertion and release alike, so the block reacts two clock edges after a change. Each must stay low for at least 16 ``clk_bus`` cycles (32 ``clk_core`` cycles).

A core reset empties the event path, stops the scan, clears the counters and ends any AXI4-Lite access in progress with SLVERR. A bus reset returns the AXI4-Lite slave to idle and leaves the scan running. While the core is in reset the links and the drain accept no transfer, and while either is in reset the AXI4-Lite ready outputs are low.

Power
-----

The supply pins are the vertical TopMetal1 straps of VDD and VSS. The chip must cross them with its horizontal TopMetal2 straps at a pitch of 100 um or less and connect at each crossing, because the block's grid is designed and analysed with feed points there. The static drop limit is 3% of the supply on each rail (36 mV at 1.20 V). This is the block's share, measured from those crossings. The chip's drop down to them adds to it, so the chip must plan its part so that the sum stays within its own limit for a cell in this block.

Routing layers
--------------

The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply straps. TopMetal2 belongs to the chip, which may route and strap over the block on it.

Test
----

Full scan runs through eight chains, from ``scan_in[k]`` to ``scan_out[k]``. In shift, ``scan_en`` and ``test_mode`` are both 1. In functional mode both must be held at 0. Chain 0 holds the 98 ``clk_bus`` registers and chains 1 to 7 hold 1,096 or 1,097 ``clk_core`` registers each in the base revision, as the stitching stage reports and the scan shift simulation confirms. The SRAMs are not in the chains, and their contents are unknown after scan test.

Hand-off views
--------------

``make handoff`` builds every view of both revisions, into ``build/handoff/dap_projector/`` and ``build/handoff/dap_projector_quad/``. Each corner's timing model is written in a session of its own, with that corner's parasitics, from the functional constraints without their driving cells.

================== ========================================================================
View               Contents
================== ========================================================================
GDS                the routed block, cells and macros merged
LEF                abstract with pins, supply straps and routing blockages
Liberty            timing model, one per corner: slow_1p08V_125C, typ_1p20V_25C,
                   fast_1p32V_m40C
Netlist            Verilog of the routed block, with scan
SPEF               extracted parasitics, one per corner
SDC                constraints of modes ``func`` and ``shift``
================== ========================================================================

The sign-off report of each revision is handed over with its views.

Duties of the host
------------------

SRAM contents are unknown after power-up and survive both resets. After power-up, and after every core reset, the host must clear the images and the last-time table (``CLEAR_IMAGE`` and ``CLEAR_LAST``) before the next scan starts, and load the calibration table and the matrix if they were not loaded before.

The host must set ``IDLE_LIMIT`` below half a timestamp wrap in core cycles, that is below 2^19 x 118 MHz / f, where f is the rate at which the front end's timestamps count. Otherwise a quiet period can leave the block's reference time behind the timestamps, and events after it can be dropped as pileup. Zero turns the advance off.
