# ============================================================================
# views.tcl
# Level views: abstract and timing model
# ============================================================================

source flow/lib/stage.tcl
set corner $::env(CORNER)

# A level's timing view is written with one corner loaded, from the
# extracted parasitics and an SDC without driving cells, since
# write_timing_model would fold the clock port's driver into every arc.
# At the top the partitions are macros, timed by their own view of the
# same corner.
switch $corner {
  slow    { set libs $lib_setup }
  fast    { set libs $lib_hold }
  typical { set libs [concat [kit_libs TT $vt_list] [macro_libs $macros]] }
}
if {[info exists hard_blocks]} {
  foreach block $hard_blocks {
    lappend libs $build/$block/${block}_$corner.lib
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $out/6_final.odb
set ::env(NDPS_TIMING_VIEW) 1
read_built_sdc $sdc
read_spef $out/6_final.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# ---------------------------------------------------------------- insertion
# mean clock arrival at the registers, from which the top clocks the
# partition's pin ahead of its own registers.  The top writes none: no
# level above it builds a tree, and its views carry its clock latency in
# every arc.
if {![info exists hard_blocks]} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "INF" && $arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 88 "no register clock arrival in $design"
  }
  set file [open $out/${design}_${corner}_insertion.txt w]
  puts $file [format "%.1f" [expr {$sum / $count}]]
  close $file
}
