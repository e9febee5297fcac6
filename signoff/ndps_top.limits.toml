# ndps_top.limits.toml  sign-off limits of the top level

kind = "block"
kit  = "asap7"

# twice the top logic estimate of 10,000 cells
cells = 20000

[limits]
# 3 % per rail, shared with the partitions (1.5 % each level)
ir_drop_pct = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0417
uncertainty_ns = [0.008, 0.031]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.3, 0.3]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.031]

[[timing.clock]]
name           = "ring_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.3, 0.3]

# ---------------------------------------------------------------- ports
# FFT inputs, neighbour abuts
[[timing.port]]
name     = "fft*"
modes    = ["func"]
input_ns = [0.0, 0.42]

# report port toward the MAC ranging unit
[[timing.port]]
name      = "report_*"
modes     = ["func"]
input_ns  = [0.0, 0.52]
output_ns = [0.0, 0.52]

# configuration ring
[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 4.5]

# ---------------------------------------------------------------- throughput
# full 8-user, 4-antenna search within 32,768 / b cycles
[[goal]]
figure = "search_cycles_times_bins"
value  = "bench_search_cycles * bench_bins_per_sweep"
max    = 32768

# ---------------------------------------------------------------- outline
# 392 x 196 um, a 2:1 rectangle holding the row of partitions with
# channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max    = 76832
