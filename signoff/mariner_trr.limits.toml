kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "traj_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_64x64 = 2.5, fakeregfile_128x64 = 2.5 }

[[goal]]
figure = "bench_cycles_per_line"
max = 272

# Outline fixed at RTL freeze: die 163.1 x 116.5 um (1.4:1), 54% utilization of the free area.
[[goal]]
figure = "die_area_um2"
min = 19000.0
max = 19002.5
