# ndps_slice.limits.toml  sign-off limits of the antenna slice

kind = "block"
kit  = "asap7"

# twice the slice estimate of 20,000 cells
cells = 40000

[limits]
# 3 % per rail, shared with the top (1.5 % each level)
ir_drop_pct = 1.5

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 3.5

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0417
uncertainty_ns = [0.008, 0.031]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.031]

# ---------------------------------------------------------------- outline
# 62 x 180 um, the outline that 52 % utilization gives at the frozen RTL
[[goal]]
figure = "die_area_um2"
max    = 11160
