# the feed points assume the chip's TopMetal2 straps cross the TopMetal1 straps every 100 um
include = ["signoff/dap_projector_e12.limits.toml", "signoff/power_sources_e12.toml"]
# the base source with the top's element count set to 12, copied by make into build/e12/rtl
design = "designs/dap_projector_e12.json"
# the bus clock is the core clock divided by two with rising edges aligned, and the tester drives both ports in shift
related_clocks = [["clk_bus", "clk_core"], ["shift_bus", "shift_core"]]

[files]
synth = "build/e12/synth/dap_projector.v"
def = "build/layout_e12/final.def"
gds = "build/layout_e12/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.474" }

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
