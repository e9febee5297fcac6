# ============================================================================
# func.sdc
# Functional mode constraints of the antenna slice
# ============================================================================

# ------------------------------------------------------------------ core_clk
create_clock -name core_clk -period 1041.7 [get_ports core_clk]
set_clock_uncertainty -setup 31 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ------------------------------------------------------------------ mode
# scan_en is held low in functional mode, so every scan mux passes data.
set_case_analysis 0 [get_ports scan_en]
# test_mode is held low in functional mode, so every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------ derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram view is typical only, so it is derated by 10 %.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------ drivers and loads
# Timing views are written without drivers, because write_timing_model
# would count the driver into every arc.
if {![info exists ::env(NDPS_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ------------------------------------------------------------------ budgets
# Every pin is registered next to it. Each side keeps 310 ps of the cycle
# inside the partition and leaves 390 ps for the hop across the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# fft stream
set_input_delay {*}$outside -max 700 [get_ports fft_*]
set_input_delay {*}$outside -min 0   [get_ports fft_*]

# bank reads
set_input_delay  {*}$outside -max 700 [get_ports rd_req_*]
set_input_delay  {*}$outside -min 0   [get_ports rd_req_*]
set_output_delay {*}$outside -max 700 [get_ports rd_data*]
set_output_delay {*}$outside -min 0   [get_ports rd_data*]

# coarse delays
set_input_delay  {*}$outside -max 700 [get_ports coarse_sel*]
set_input_delay  {*}$outside -min 0   [get_ports coarse_sel*]
set_output_delay {*}$outside -max 700 [get_ports coarse_delay*]
set_output_delay {*}$outside -min 0   [get_ports coarse_delay*]

# reset, configuration and status
set_input_delay  {*}$outside -max 700 [get_ports {core_rst_n cfg_*}]
set_input_delay  {*}$outside -min 0   [get_ports {core_rst_n cfg_*}]
set_output_delay {*}$outside -max 700 [get_ports status_*]
set_output_delay {*}$outside -min 0   [get_ports status_*]

# scan chains
set_input_delay  {*}$outside -max 700 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
