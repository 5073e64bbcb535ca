kind = "block"
kit = "asap7"

# twice the specification's estimate of 26,000 cells
cells = 52000

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.010, 0.025]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# the engine's 0.5% of the 3% at 1.25 times the workload's power
[limits]
ir_drop_pct = 0.40

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# sram power estimates of the specification
[power]
macro_mw.fakeregfile_64x64 = 1.6
macro_mw.fakeregfile_128x64 = 1.9
macro_mw.fakeram7_256x32 = 0.9

# the outline at 53% utilization, near 1:1.6
[[goal]]
figure = "die_area_um2"
max = 22525
