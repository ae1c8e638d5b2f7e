# dap_projector_e12: the specification's limits for the 12-element derivative of the projector block, base revision
kind = "block"
kit = "ihp-sg13g2"
cells = 27000                  # planned size at 12 elements (30,000 at 16; the lanes, drain and matrix
                               # fetch follow the element count); synthesized cells may reach 1.5 times it

[limits]
ir_drop_pct = 3                # static drop on each supply net

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.474              # 118 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_bus"
modes = ["func"]
period_ns = 16.948             # 59 MHz, clk_core divided by two
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.25]

# port budgets by interface
[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "pos_*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained workload: core cycles per accepted event outside drain slots
[[goal]]
figure = "bench_cycles_per_event"
max = 2.0

# outline frozen at the derivative's first placement: 2,059.2 x 2,082.8 um bounding box with the northeast
# notch, the 12-element netlist placed at 50% of its placeable area
[[goal]]
figure = "die_area_um2"
min = 4288760
max = 4288960
