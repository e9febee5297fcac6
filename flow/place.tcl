# ============================================================================
# place.tcl
# Placement stage driver: global and detail
# ============================================================================

set design $::env(DESIGN)
set build  $::env(BUILD)
set stage  $::env(STAGE)
set out    [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build/$design"}]
set sdc    [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design/func.sdc"}]
file mkdir $out/reports
if {$stage ni {global detail}} {
  error "unknown stage $stage"
}

source flow/lib/common.tcl
source flow/$design/setup.tcl
source flow/lib/floorplan_lib.tcl
source flow/lib/place_lib.tcl
set_thread_count $threads

# ---------------------------------------------------------------- libraries
# Placement is timed at the slow corner, hardened blocks by their views.
foreach lib $lib_setup {
  read_liberty $lib
}
if {[info exists hard_blocks]} {
  foreach block $hard_blocks {
    read_liberty $build/$block/${block}_slow.lib
  }
}

# ---------------------------------------------------------------- global placement
if {$stage eq "global"} {
  read_db $out/1_floorplan.odb
  set_dont_use $dont_use

  set scan_step swap
  source flow/scan_swap.tcl

  # one tie cell for every few loads, placed beside them, in place of the
  # synthesized tie that drove 65 pins at 4.3 ns
  repair_tie_fanout -separation 0.5 -max_fanout 4 [join $tie_low /]
  repair_tie_fanout -separation 0.5 -max_fanout 4 [join $tie_high /]

  read_checked_sdc $sdc
  timing_setup
  # The allocator loop's 150 ps margin stands in the constraints that the
  # timing-driven placer reads, so that it keeps the loop together.
  set pointers [alloc_pointers]
  if {[llength $pointers]} {
    set_max_delay [expr {$clock_period - 150}] -from $pointers -to $pointers
  }

  # Target density: the cells' share of the free area plus 10 points for
  # the timing-driven buffers and spreading, at least 0.65.
  set figures [utilization]
  set density [expr {min(0.95, max(0.65, [dict get $figures utilization] / 100.0 + 0.10))}]
  utl::info FLW 61 [format "cells fill %.1f %% of the free area, target density %.2f" \
    [dict get $figures utilization] $density]
  # A level may spread its cells by the placer's routing estimate
  # (place_routability), where one strip holds most of its logic.
  set routability [expr {[info exists place_routability] && $place_routability ? "-routability_driven" : ""}]
  global_placement -timing_driven {*}$routability -density $density
  global_connect

  read_checked_sdc $sdc
  set scan_step stitch
  source flow/scan_swap.tcl

  if {[info exists ::env(PLACE_PATCH)] && $::env(PLACE_PATCH) ne ""} {
    # a test case that breaks the placed design on purpose
    source $::env(PLACE_PATCH)
  }

  estimate_parasitics -placement
  check_constrained
  check_macros
  check_supply
  report_stage_timing $out/reports global
  report_utilization $out/reports/global_utilization.rpt
  write_db $out/2_place_global.odb
}

# ---------------------------------------------------------------- detailed placement
if {$stage eq "detail"} {
  read_db $out/2_place_global.odb
  set_dont_use $dont_use
  read_checked_sdc $sdc
  timing_setup

  estimate_parasitics -placement
  # A level may bound wire length, so that long wires are buffered on
  # placement estimates rather than after the global route.
  if {[info exists repair_max_wire]} {
    repair_design -max_wire_length $repair_max_wire
  } else {
    repair_design
  }
  repair_alloc_loop $clock_period 150
  read_checked_sdc $sdc
  global_connect

  detailed_placement
  optimize_mirroring
  check_placement -verbose

  estimate_parasitics -placement
  check_constrained
  check_supply 1
  report_stage_timing $out/reports detail
  set figures [report_utilization $out/reports/detail_utilization.rpt]
  utl::info FLW 60 [format "utilization %.1f %% of %.0f um2 free" \
    [dict get $figures utilization] [dict get $figures free_area]]

  # allocator loop: the engines' pointer registers through the bank
  # arbiters and grants back to themselves
  set pointers {}
  foreach cell [all_registers -cells] {
    if {[string match *u_alloc.g_engine* [get_full_name $cell]]} {
      lappend pointers $cell
    }
  }
  if {[llength $pointers]} {
    report_worst_paths $out/reports/detail_alloc_loop.rpt 10 -from $pointers -to $pointers
  }

  write_db $out/3_place_detail.odb
}
