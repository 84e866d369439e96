# Rysy-PCE engine top (pce_top), 1.1 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# host DMA ports, and the default for every port in func
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro powers of the statement of work, taken 10% higher at 1.1 GHz.
[power]
macro_mw.fakeram_256x64 = 2.2
macro_mw.fakeram_256x128 = 3.85

# Throughput follows the clock and MATCH_LANES. The bench's engine_mbps counts
# bytes per cycle times 1,000, so dividing by the period in ns gives MB/s at
# 1.1 GHz: 3,987.5 MB/s a lane, the 1.0 GHz grade's 3,625 times 1.1.
[[goal]]
figure = "engine_mbps_per_lane"
value = "bench_engine_mbps / bench_match_lanes / 0.909"
min = 3987.5

# The outline of the 1.0 GHz grade.
[[goal]]
figure = "die_area_um2"
max = 100500
