kind = "block"
kit = "asap7"
cells = 98400

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.875
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["bundle0_*", "bundle1_*"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["exp_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[goal]]
figure = "bench_fp32_fma_per_cycle"
min = 8.0

[[goal]]
figure = "bench_fp64_fma_per_cycle"
min = 2.0

[[goal]]
figure = "bench_fp32_latency_cycles"
max = 11

[[goal]]
figure = "bench_fp64_latency_cycles"
max = 15

[[goal]]
figure = "die_area_um2"
max = 59910
