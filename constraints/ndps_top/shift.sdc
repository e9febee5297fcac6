# ============================================================================
# shift.sdc
# Scan shift constraints of the top level
# ============================================================================

# ------------------------------------------------------------------ core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 31 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ------------------------------------------------------------------ ring_clk
# ring_clk is asynchronous to core_clk. No clock group is set, so that every
# crossing keeps the bound given below and any other one is timed and seen.
# The ring inputs are taken on the falling edge, so the least high time
# that the block accepts (4.9 ns) is modelled by the falling edge.
create_clock -name ring_clk -period 10000 -waveform {0 4900} [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 300 [get_clocks ring_clk]
# The ring node launches on one edge and captures on the other, so its
# functional hops are half-period paths, set by the clock itself and not
# by an exception. A scan hop of chain 15 between two flops of one edge
# keeps a same-edge hold check, and so do the output ports.

# ------------------------------------------------------------------ mode
# scan_en is held high in shift mode, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode is held high in shift mode, so every clock gate is open.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------ derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------ drivers and loads
# Timing views are written without drivers, because write_timing_model
# would count the driver into every arc.
if {![info exists ::env(NDPS_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ------------------------------------------------------------------ budgets
# The functional budgets stand at the 100 MHz shift clock too.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# fft inputs, from the abutting FFT
set_input_delay {*}$core_outside -max 420 [get_ports fft*]
set_input_delay {*}$core_outside -min 0   [get_ports fft*]

# report port, toward the MAC ranging unit
set_input_delay  {*}$core_outside -max 520 [get_ports report_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports report_ready]
set_output_delay {*}$core_outside -max 520 [get_ports {report_valid report_data*}]
set_output_delay {*}$core_outside -min 0   [get_ports {report_valid report_data*}]

# configuration ring
# ring_in_* is taken on the falling edge, so the block's share of the
# input path is the 400 ps left of the least high time.
set_input_delay  {*}$ring_outside -max 4500 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0    [get_ports ring_out_*]

# scan chains 0 to 14 on core_clk, chain 15 on ring_clk
set core_scan_in  [get_ports [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {format "scan_in\[%d\]" $bit}]]
set core_scan_out [get_ports [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {format "scan_out\[%d\]" $bit}]]
set_input_delay  {*}$core_outside -max 520  $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 520  $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out
set_input_delay  {*}$ring_outside -max 4500 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[15]}]

# ------------------------------------------------------------------ resets
# Both resets are asynchronous at the ports. The input delay of 0 only
# starts the path for the bound below.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# core_rst_n reaches only its synchronizer's first stage, bounded to one
# core cycle.
set_max_delay 1041.7 -ignore_clock_latency -from [get_ports core_rst_n] \
  -to [get_pins {u_reset.u_core_sync.stage1*/D}]
# The synchronizer takes care of metastability, so no hold check applies.
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n reaches only its synchronizer's first stage, bounded to one
# core cycle.
set_max_delay 1041.7 -ignore_clock_latency -from [get_ports ring_rst_n] \
  -to [get_pins {u_reset.u_ring_sync.stage1*/D}]
# The synchronizer takes care of metastability, so no hold check applies.
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------ ring to core
# Four-phase handshake. Each synchronized crossing is bounded by one core
# cycle. Hold is not checked across the asynchronous clocks.

# Request into its core_clk synchronizer.
set_max_delay 1041.7 -ignore_clock_latency -from [get_cells {u_ring.*access_req*}] \
  -to [get_pins {u_ring.*u_req_sync.stage1*/D}]
# The request is synchronized, so its hold is not checked.
set_false_path -hold -from [get_cells {u_ring.*access_req*}] \
  -to [get_pins {u_ring.*u_req_sync.stage1*/D}]

# Address, write flag and data, held stable while the request is up. They
# are launched on the same ring edge as the request, and the core first
# acts on them at the edge after the request leaves its second stage, at
# least two core cycles later, so they are bounded to two core cycles.
# The ring domain's 300 ps hold uncertainty puts delay cells on the
# address, which a one-cycle bound could not carry.
set ring_held [get_cells {u_ring.*access_addr* u_ring.*access_write* u_ring.*access_wdata*}]
set_max_delay 2083.4 -ignore_clock_latency -from $ring_held -to [get_clocks core_clk]
# The fields are held from before the request until after the acknowledge.
set_false_path -hold -from $ring_held -to [get_clocks core_clk]

# ------------------------------------------------------------------ core to ring
# Acknowledge into its ring_clk synchronizer.
set_max_delay 1041.7 -ignore_clock_latency -from [get_cells {u_ring.*access_ack*}] \
  -to [get_pins {u_ring.*u_ack_sync.stage1*/D}]
# The acknowledge is synchronized, so its hold is not checked.
set_false_path -hold -from [get_cells {u_ring.*access_ack*}] \
  -to [get_pins {u_ring.*u_ack_sync.stage1*/D}]

# Core ready (the core is out of reset) into its ring_clk synchronizer.
set_max_delay 1041.7 -ignore_clock_latency -from [get_cells {u_ring.*core_ready*}] \
  -to [get_pins {u_ring.*u_ready_sync.stage1*/D}]
# Core ready is synchronized, so its hold is not checked.
set_false_path -hold -from [get_cells {u_ring.*core_ready*}] \
  -to [get_pins {u_ring.*u_ready_sync.stage1*/D}]

# Read data, held from before the acknowledge until the next request.
set core_held [get_cells {u_ring.*access_rdata*}]
set_max_delay 1041.7 -ignore_clock_latency -from $core_held -to [get_clocks ring_clk]
# The read data is held while the ring side samples it.
set_false_path -hold -from $core_held -to [get_clocks ring_clk]
