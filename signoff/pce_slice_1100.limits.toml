# Rysy-PCE slice (pce_slice), 1.1 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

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

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Macro powers of the statement of work, taken 10% higher at 1.1 GHz.
[power]
macro_mw.fakeram7_128x64 = 1.65
macro_mw.fakeregfile_128x64 = 2.75

# The outline of the 1.0 GHz grade.
[[goal]]
figure = "die_area_um2"
max = 17250
