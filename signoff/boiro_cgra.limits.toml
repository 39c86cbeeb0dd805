kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_rp"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.365]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "phase_strobe"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_macs_per_cycle"
min = 32

[[goal]]
figure = "bench_samples_in_per_cycle"
min = 4

[[goal]]
figure = "bench_samples_out_per_cycle"
min = 4

[[goal]]
figure = "bench_max_passthrough_cycles"
max = 7

[[goal]]
figure = "bench_max_lost_samples"
max = 0

# outline at RTL freeze: about 2:1 around the eight tiles, channels 12 um at most (297.38 x 149.58 um)
[[goal]]
figure = "die_area_um2"
max = 44482
