# the 1.20 GHz engine in a tall outline for a column of the raster engine: core
# clock 833 ps at SS; the same ports, pin sides, port budgets, function and
# cycle behaviour as the 833 ps part, in an outline of the same area turned on its side
kind = "block"
kit = "asap7"

# planned size about 50,000 cells; this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# each memory draws 3 mW at full rate
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 3.0, fakeram7_64x256 = 3.0 }

# crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "vtx_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

# the wire to the rasterizer takes most of the cycle
[[timing.port]]
name = "pln_*"
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name = ["ring_in", "ring_out"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan ports, and any other port that a mode times
[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
against = "mean"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput: one triangle every ceil(39 / M) cycles for M multipliers (7 at 6, 10 at 4, 5 at 8)
[[goal]]
figure = "multiplier_slots_per_triangle"
value = "bench_cycles_per_triangle * bench_multipliers"
max = 42

[[goal]]
figure = "bench_multipliers"
min = 4
max = 8

# command accept to first plane beat, uncontended
[[goal]]
figure = "bench_latency_cycles"
max = 68

# the area of the 1.06 GHz part's outline: 52% starting utilization of its frozen
# netlist; the bound leaves room for rounding to the placement grid
[[goal]]
figure = "die_area_um2"
max = 29940

# 1:1.6, long side north-south
[[goal]]
figure = "die_aspect_ratio"
value = "die_height_um / die_width_um"
min = 1.58
max = 1.62
