# named by the revision and grade whose limits it takes, so that each of the four runs keeps its own record
name = "$limits-eco"
# the feed points assume the chip's TopMetal2 straps cross the TopMetal1 straps every 100 um
include = ["signoff/$limits.limits.toml", "signoff/power_sources.toml"]
# a metal-only change on a revision's routed layout, named on the command line by its build folder
# (-D eco=NAME; for revision quad also -D base=build/layout_quad -D limits=dap_projector_quad_130). make patches the
# source and the testbench into build/metal_eco/NAME and writes the design file that names them
design = "build/metal_eco/$eco/design_130.json"
# the bus clock is the core clock divided by two with rising edges aligned, and the tester drives both ports in shift
related_clocks = [["clk_bus", "clk_core"], ["shift_bus", "shift_core"]]

[vars]
eco = "none"
base = "build/layout"
limits = "dap_projector_130"

# the 130 MHz speed grade of the same layout and netlists
[files]
synth = "build/metal_eco/$eco/synth/dap_projector.v"
def = "build/metal_eco/$eco/final.def"
gds = "build/metal_eco/$eco/final.gds"

# spare cells take the change in place, so only the metal layers below TopMetal1 and their vias may differ
[frozen]
start = "$base/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
# a change that takes a spare flop lists it under except, since the flop's clock joins a leaf net of the tree
reason = "a metal-only change keeps every cell, the clock tree and the grid of the layout that it changes, and the chip's connections to it"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.692" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's own Liberty, because the flow platform's copy gives A_DOUT a capacitance limit in farads
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# the kit's own Liberty, because the flow platform's copy gives A_DOUT a capacitance limit in farads
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement; scan_out is tied low in the source"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_bus_n"]
modes = ["shift"]
reason = "test_mode takes each reset port past its synchronizer to the reset pins, and the tester holds both ports still while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_bus_n"]
modes = ["func"]
reason = "each reset port is sampled by a two-flop synchronizer in its own clock domain, for assertion and release alike"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "accesses are word aligned, so the two low address bits are ignored"

[[allow]]
what = "latch"
names = ["u_port_reset"]
reason = "the core reset reaches the AXI4-Lite port and the control registers through a latch on clk_bus, so that the ready outputs close on a timed path whichever core edge the reset asserts at"
