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
# The partitions' clock pins leave the builder's macro tree, which left
# them 145 ps apart, and join the register tree at their own insertion
# ahead of the top's registers.
set block_clocks {}
if {[info exists hard_blocks]} {
  foreach block $hard_blocks {
    dict set block_clocks $block [detach_macro_clocks [list $block]]
  }
}
set_routing_layers -signal M2-$max_layer -clock $clock_layers
repair_clock_inverters
# Leaf clusters of at most 30 um: with the default, a leaf buffer drove
# seven flops spread far enough to reach 129 ps of slew at TT, against 60.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30
set_propagated_clock [all_clocks]
foreach clock_port {core_clk ring_clk} {
  place_root_buffers $clock_port
}
detailed_placement
foreach clock_port {core_clk ring_clk} {
  if {[[ord::get_db_block] findBTerm $clock_port] ne "NULL"} {
    rebalance_gated_clocks $clock_port
  }
}
attach_macro_clocks $bank_clocks 100
dict for {block pins} $block_clocks {
  set file [open $build/$block/${block}_slow_insertion.txt]
  set insertion [string trim [read $file]]
  close $file
  attach_macro_clocks $pins $insertion
}
gather_far_sinks 25
split_far_sinks 25
estimate_parasitics -placement
repair_clock_nets
detailed_placement

set scan_step reorder
source flow/scan_swap.tcl
detailed_placement

# repair against the tree's own latencies and the budgets that follow it
read_built_sdc $sdc
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end \
  > $out/reports/cts_hold_before.rpt
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_alloc_loop $clock_period 150
read_built_sdc $sdc
estimate_parasitics -placement
# A level over its utilization target gives back the area of cells that
# setup repair sized up beyond need (recover_area).
if {[info exists recover_area] && $recover_area} {
  repair_timing -recover_power 100
}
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
