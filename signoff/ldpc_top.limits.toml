kind = "block"
kit = "asap7"

# twice the specification's estimate of 15,000 cells for the top's own logic
cells = 30000

[timing]
max_delay_ns = 0.8888

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "sleep"]
period_ns = 0.8888
uncertainty_ns = [0.010, 0.025]

# configuration clock, clk divided by two
[[timing.clock]]
name = "cfg_clk"
modes = ["func", "sleep"]
period_ns = 1.7776
uncertainty_ns = [0.010, 0.025]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# llr input, driven unregistered by the demapper
[[timing.port]]
name = "s_axis_*"
modes = ["func", "sleep"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# output stream
[[timing.port]]
name = "m_axis_*"
modes = ["func", "sleep"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# configuration
[[timing.port]]
name = "s_axil_*"
modes = ["func", "sleep"]
input_ns = [0.0, 0.889]
output_ns = [0.0, 0.889]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clock, reset, power and test ports
[[timing.port]]
name = "*"
modes = ["func", "sleep"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the top's 2.5% of the 3% at 1.25 times the workload's power
[limits]
ir_drop_pct = 2.00

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one engine's cycles for a 1944-bit rate-5/6 codeword at 8 iterations, load and unload included
[[goal]]
figure = "bench_codeword_cycles"
max = 2000

# eight engines at the signed-off period
[[goal]]
figure = "throughput_gbps"
value = "1620.0 * 8 / (bench_codeword_cycles * period_ns)"
min = 7.29

# eight engine outlines at 53%, a 41 um spine and channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 248000
