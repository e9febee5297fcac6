# ============================================================================
# grt.tcl
# Global route stage: route, repair and antennas
# ============================================================================

source flow/lib/stage.tcl
read_corners

read_db $out/4_cts.odb
set_dont_use $dont_use
read_built_sdc $sdc
timing_setup

set_routing_layers -signal M2-$max_layer -clock $clock_layers
# The stock 0.25 left 340 overflows around the slice's read port, where
# 191 pins share 11 um of the east edge; at 0.10 the router takes them.
set_global_routing_layer_adjustment M2-$max_layer 0.10
# A level's setup may bound the congestion iterations, let the route end
# with what overflow is left for the detailed router, and leave out the
# repair below (grt_iterations, grt_allow_congestion, grt_repair).
# A level may also take the tree's non-default rules off its clock nets
# (grt_clear_ndr): left on, the router's congestion fallback drops them
# one group at a time and starts the whole route again for each.
if {[info exists grt_clear_ndr] && $grt_clear_ndr} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  utl::info FLW 95 "non-default rule taken off $cleared clock nets"
}
set iterations [expr {[info exists grt_iterations] ? $grt_iterations : 60}]
set congestion [expr {[info exists grt_allow_congestion] && $grt_allow_congestion ? "-allow_congestion" : ""}]
global_route -congestion_iterations $iterations {*}$congestion -verbose \
  -congestion_report_file $out/reports/grt_congestion.rpt

# repair against routed wire estimates, then route what changed
if {![info exists grt_repair] || $grt_repair} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  # The scan enable and test mode trees are repaired on routed estimates as
  # well, with their case analysis lifted so that they are not constants.
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_max_fanout 32 [current_design]
  repair_design
  read_built_sdc $sdc
  repair_timing -setup -setup_margin 0 -repair_tns 100
  # The HB delay cells, barred with every xp cell, are freed for hold
  # repair alone, where they give the most delay for their area.
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/grt_incremental.rpt
}

repair_antennas -ratio_margin 20 -iterations 5
check_placement -verbose
global_connect
write_db $out/5_1_grt.odb

# A route left with overflow gives the timer no routed estimate, so its
# report rests on placement estimates.
if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
  utl::info FLW 96 "the global route may hold overflow: timing from placement estimates"
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
check_supply 1
report_corner_timing $out/reports grt
report_alloc_loop $out/reports/grt_alloc_loop.rpt
report_utilization $out/reports/grt_utilization.rpt
