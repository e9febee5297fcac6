# ============================================================================
# floorplan.tcl
# Floorplan stage driver
# ============================================================================

set design $::env(DESIGN)
set build  $::env(BUILD)
set out    [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build/$design"}]
file mkdir $out/reports

source flow/lib/common.tcl
source flow/$design/setup.tcl
source flow/lib/floorplan_lib.tcl
set_thread_count $threads

# ---------------------------------------------------------------- views
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_setup {
  read_liberty $lib
}

# Hardened partitions come in as the abstract and the slow-corner timing
# model written by their own placement.
if {[info exists hard_blocks]} {
  foreach block $hard_blocks {
    read_lef $build/$block/$block.lef
    read_liberty $build/$block/${block}_slow.lib
  }
}

read_verilog $build/$design/synth.v
link_design $design

# ---------------------------------------------------------------- level floorplan
source flow/$design/floorplan.tcl

# A test case can break the floorplan here on purpose.
if {[info exists ::env(FLOORPLAN_PATCH)] && $::env(FLOORPLAN_PATCH) ne ""} {
  source $::env(FLOORPLAN_PATCH)
}

# ---------------------------------------------------------------- checks
report_floorplan $out/reports/floorplan.rpt
check_macros
check_supply

write_db $out/1_floorplan.odb
