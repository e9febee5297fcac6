# ============================================================================
# short_clock_func.sdc
# Top functional constraints with a 400 ps core clock
# ============================================================================

source constraints/ndps_top/func.sdc

create_clock -name core_clk -period 400 [get_ports core_clk]
set_clock_uncertainty -setup 31 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
