# ============================================================================
# cts.tcl
# Clock tree stage: tree, bank clocks and repair
# ============================================================================

source flow/lib/stage.tcl
read_corners

read_db $out/3_place_detail.odb
set_dont_use $dont_use
read_checked_sdc $sdc
timing_setup

# Case analysis hides the scan enable and test mode nets from repair, so
# they are released for one repair that builds their buffer trees.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout 32 [current_design]
repair_design
detailed_placement
read_checked_sdc $sdc

set bank_clocks [detach_macro_clocks $macros]
set_routing_layers -signal M2-$max_layer -clock $clock_layers
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
foreach clock_port {core_clk ring_clk} {
  if {[[ord::get_db_block] findBTerm $clock_port] ne "NULL"} {
    rebalance_gated_clocks $clock_port
  }
}
attach_macro_clocks $bank_clocks 100
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# repair against the tree's own latencies and the budgets that follow it
read_built_sdc $sdc
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end \
  > $out/reports/cts_hold_before.rpt
repair_timing -setup -setup_margin 0 -repair_tns 100
# The HB delay cells, barred with every xp cell, are freed for hold
# repair alone, where they give the most delay for their area.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
check_constrained
check_supply 1
report_corner_timing $out/reports cts
report_alloc_loop $out/reports/cts_alloc_loop.rpt
report_utilization $out/reports/cts_utilization.rpt
write_db $out/4_cts.odb
