# ndps_search.limits.toml  sign-off limits of the search partition

kind = "block"
kit  = "asap7"

# twice the search estimate of 24,000 cells
cells = 48000

[limits]
# 3 % per rail, shared with the top (1.5 % each level)
ir_drop_pct = 1.5

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 2.0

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
# 96 x 180 um, the outline that 54 % utilization gives at the frozen RTL,
# with the two profile macros and the monitor keep-out inside it
[[goal]]
figure = "die_area_um2"
max    = 17280
