# micro-mesh bounds generator: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3

# clocks: func at 1.1 GHz and 200 MHz, scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ports: drivers and loads everywhere, budgets in func
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# seven-layer stack
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# IR drop at SS, SRAM power as estimated
[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2

# one level-5 triangle per 256 cycles at six lanes, 18/lanes cycles a box
[[goal]]
figure = "triangle_lane_cycles"
value = "bench_triangle_cycles * bench_lanes"
max = 1536

# outline of the smaller netlist: the L at 52% utilisation of the frozen netlist and macros,
# die 330.912 x 208.440 um (bounding box)
[[goal]]
figure = "die_area_um2"
max = 69000
