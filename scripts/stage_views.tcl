# ============================================================================
# stage_views.tcl
# Netlist and estimated SPEF of an unrouted stage
# ============================================================================

set level $::env(CHECK_LEVEL)
source flow/lib/common.tcl
source flow/$level/setup.tcl
source flow/lib/place_lib.tcl
source scripts/checks_lib.tcl
set_thread_count $threads

# ---------------------------------------------------------------- design
set database [stage_file $level odb]
if {![file exists $database]} {
  error "$database is missing"
}
foreach lib $lib_setup {
  read_liberty $lib
}
if {[info exists hard_blocks]} {
  foreach block $hard_blocks {
    read_liberty $build/$block/${block}_slow.lib
  }
}
read_db $database
read_sdc constraints/$level/func.sdc

# ---------------------------------------------------------------- views
# Taps and fill have no Liberty cell, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
file mkdir $views
write_verilog -remove_cells $physical [stage_file $level netlist]

# The estimate leaves out the nets of ideal clocks, so once the tree is
# built the clocks are propagated first.
timing_setup
if {[tree_built]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement -spef_file [stage_file $level spef]
