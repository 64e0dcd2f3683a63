kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_64x64 = 2.5

[timing]
max_delay_ns = 0.884

[[timing.clock]]
name = "clk_smp"
modes = ["func", "capture"]
period_ns = 0.884
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 1.286
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "smp_in_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "smp_out_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "gnt_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "rpt_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_samples_per_cycle"
min = 44

# Outline frozen at RTL freeze: 255.150 x 170.100 um = 43,401.015 um2, 3:2 along the sample path at 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 43401.1

[[goal]]
figure = "bench_loop_latency_cycles"
max = 12

# 6 clk_core cycles (1.286 ns) plus 6 clk_smp cycles (0.884 ns), port to port
[[goal]]
figure = "bench_grant_ready_ns"
max = 13.02
