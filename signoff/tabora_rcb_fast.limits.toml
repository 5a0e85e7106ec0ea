kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power per instance, the 1228.8 MHz figures scaled to 1474.56 MHz
[power]
macro_mw.fakeram_256x64 = 6.0
macro_mw.fakeregfile_32x46 = 1.2

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.678168
uncertainty_ns = [0.008, 0.02035]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets: the neighbours' clock-to-output and the top's wires, as at 1228.8 MHz
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.325]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# throughput and estimate latency, from the bench's workload run
[[goal]]
figure = "bench_re_per_cycle"
min = 2.0

[[goal]]
figure = "bench_estimate_latency_cycles"
max = 64

# workload power at the 1228.8 MHz grade's 80 mW budget per RE (32.6 pJ)
[[goal]]
figure = "power_mw"
max = 96

# outline of the 1228.8 MHz grade: 341.334 x 85.32 um core, 2.16 um margin
[[goal]]
figure = "die_area_um2"
max = 30985
