# ============================================================================
# correlate_top.tcl
# Top timing paths and clock arrivals, one analysis a run
# ============================================================================

# ---------------------------------------------------------------- settings
# CORR_VIEW    flow (top database, both corners in one session, as final.tcl),
#              top (partition views), flat, ndps_slice, ndps_search
# CORR_CORNER  slow, fast or typical; flow always loads slow and fast
# CORR_SPEF    1 reads the extracted SPEF of every level, 0 none
# CORR_BUILT   1 sets ::clock_tree_built before the SDC, so that port
#              budgets take a reference pin as in sign-off
# CORR_DRIVER  0 reads the SDC without set_driving_cell (as the views are
#              written), 1 with it
source flow/lib/common.tcl

set view    $::env(CORR_VIEW)
set corner  [expr {[info exists ::env(CORR_CORNER)] ? $::env(CORR_CORNER) : "slow"}]
set spef    [expr {[info exists ::env(CORR_SPEF)] ? $::env(CORR_SPEF) : 1}]
set built   [expr {[info exists ::env(CORR_BUILT)] ? $::env(CORR_BUILT) : 1}]
set driver  [expr {[info exists ::env(CORR_DRIVER)] ? $::env(CORR_DRIVER) : 1}]
set build   [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out     $::env(CORR_OUT)
file mkdir [file dirname $out]
set report  [open $out.txt w]

proc line {text} {
  puts $::report $text
  puts $text
}

proc corner_libs {level corner} {
  source flow/$level/setup.tcl
  switch $corner {
    slow    { return $lib_setup }
    fast    { return $lib_hold }
    typical { return [concat [kit_libs TT $vt_list] [macro_libs $macros]] }
  }
}

set partitions {u_slice0 ndps_slice u_slice1 ndps_slice u_slice2 ndps_slice u_slice3 ndps_slice u_search ndps_search}
set design [expr {$view in {ndps_slice ndps_search} ? $view : "ndps_top"}]
line "view $view, corner $corner, spef $spef, clock_tree_built $built, driving cell $driver"

# ---------------------------------------------------------------- libraries
if {$view eq "flow"} {
  define_corners slow fast
  foreach flow_corner {slow fast} {
    foreach lib [corner_libs ndps_top $flow_corner] {
      read_liberty -corner $flow_corner $lib
    }
    foreach block {ndps_slice ndps_search} {
      read_liberty -corner $flow_corner $build/$block/${block}_$flow_corner.lib
    }
  }
} else {
  set libs {}
  foreach level [expr {$view eq "flat" ? {ndps_slice ndps_search ndps_top} : [list $design]}] {
    foreach lib [corner_libs $level $corner] {
      if {$lib ni $libs} {
        lappend libs $lib
      }
    }
  }
  if {$view eq "top"} {
    lappend libs $build/ndps_slice/ndps_slice_$corner.lib $build/ndps_search/ndps_search_$corner.lib
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

# ---------------------------------------------------------------- netlists
if {$view eq "flow"} {
  read_db $build/ndps_top/6_final.odb
} else {
  read_verilog $build/$design/6_final.v
  if {$view eq "flat"} {
    read_verilog $build/ndps_slice/6_final.v
    read_verilog $build/ndps_search/6_final.v
  }
  link_design $design
}

# ---------------------------------------------------------------- parasitics
# The flow's final stage extracts and writes the SPEF but never reads it
# back, so spef 0 with view flow is the flow's own final timing.
if {$spef} {
  if {$view eq "flow"} {
    read_spef -corner slow $build/ndps_top/6_final.spef
    read_spef -corner fast $build/ndps_top/6_final.spef
  } else {
    read_spef $build/$design/6_final.spef
    if {$view eq "flat"} {
      foreach {inst master} $partitions {
        read_spef -path $inst $build/$master/6_final.spef
      }
    }
  }
}

# ---------------------------------------------------------------- constraints
if {!$driver} {
  set ::env(NDPS_TIMING_VIEW) 1
}
if {$built} {
  set ::clock_tree_built 1
}
read_sdc constraints/$design/func.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- totals
set analysis_corners [expr {$view eq "flow" ? {slow fast} : [list $corner]}]
line [format "setup WNS %.1f ps, hold WNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
regexp {Found (\d+) unannotated} $annotation - unannotated
line "unannotated drivers $unannotated"

# ---------------------------------------------------------------- clock arrivals
# Register clock pins grouped by owner, the top's own under "top".
# Arrivals are the clock edge at the pin, late rise and early rise, in ps
# (the libraries' time unit).
proc stats {values} {
  if {![llength $values]} {
    return "-"
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%4d pins  min %6.1f  mean %6.1f  max %6.1f" [llength $values] \
    [lindex $sorted 0] $mean [lindex $sorted end]]
}

set late {}
set early {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [get_property $pin clocks]] ne "core_clk"} {
    continue
  }
  set name [get_full_name $pin]
  set owner [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
  if {$owner ni [dict keys $partitions]} {
    set owner top
  }
  set max_rise [get_property $pin arrival_max_rise]
  set min_rise [get_property $pin arrival_min_rise]
  if {$max_rise ni {INF -INF ""}} {
    dict lappend late $owner $max_rise
    dict lappend early $owner $min_rise
  }
}
line ""
line "core_clk at register clock pins (ps)"
foreach owner [lsort [dict keys $late]] {
  line [format "  %-9s late  %s" $owner [stats [dict get $late $owner]]]
  line [format "  %-9s early %s" $owner [stats [dict get $early $owner]]]
}

# Partition clock pins: the macro pin in the top view, the first leaf
# load inside each copy when flat, the port's first load when alone.
line ""
line "core_clk where it enters each partition (ps)"
proc clock_entry {pin label} {
  line [format "  %-24s late %6.1f  early %6.1f  slew late %5.1f  early %5.1f" $label \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [get_property $pin slew_max_rise] [get_property $pin slew_min_rise]]
}
if {$view in {flow top}} {
  foreach {inst master} $partitions {
    clock_entry [get_pins $inst/core_clk] $inst/core_clk
  }
} elseif {$view eq "flat"} {
  foreach {inst master} $partitions {
    foreach pin [get_pins -quiet -of_objects [get_nets $inst/core_clk] -filter "direction==input"] {
      if {![get_property [get_cells -of_objects $pin] is_hierarchical]} {
        clock_entry $pin [get_full_name $pin]
      }
    }
  }
} else {
  foreach pin [get_pins -quiet -of_objects [get_nets core_clk] -filter "direction==input"] {
    clock_entry $pin [get_full_name $pin]
  }
}

# ---------------------------------------------------------------- named paths
# Paths of the three analyses, each asked from its start to its end.
set top_paths {
  icg_enable    max  {u_jobs.tracking_q[3]$_SDFF_PN0_/CLK}       {u_jobs.u_config_gate.u_icg/ENA}
  engine_round  max  {u_jobs.tracking_q[3]$_SDFF_PN0_/CLK}       {u_jobs.g_dispatch[0].engine_round[1]$_SDFFCE_PN0P_/D}
  scan_out_1    max  {u_alloc.g_bank[14].above[2]$_SDFFE_PN0P_/CLK} {scan_out[1]}
  alloc_hold    min  {u_alloc.g_engine[2].bank_now[10]$_SDFFE_PN0P_/CLK} {u_alloc.g_bank[4].above[4]$_SDFFE_PN0P_/SI}
  ring_hold     min  {scan_in[15]}                                {u_ring.u_node.ack_sync$_DFF_P_/SI}
}
set entry_paths {
  fft2_hold     min  {fft2_q[5]}                                  {u_slice2 u_input.beat_q[5]$_DFF_P_/D fft_q[5]}
  fft0_hold     min  {fft0_q[5]}                                  {u_slice0 u_input.beat_q[5]$_DFF_P_/D fft_q[5]}
  scan12_hold   min  {scan_in[12]}                                {u_search u_profile.read_power[12]$_DFF_P_/SI scan_in[0]}
  timeout_setup max  {u_ring.timeout[12]$_SDFF_PN0_/CLK}          {u_slice0 u_control.timeout[12]$_DFF_P_/D cfg_timeout[12]}
  search_scan   max  {scan_in[12]}                                {u_search u_profile.read_power[12]$_DFF_P_/SI scan_in[0]}
}
set path_file [open $out.paths w]
proc named_path {label delay from to} {
  set start [get_ports -quiet $from]
  if {![llength $start]} {
    set start [get_pins -quiet $from]
  }
  set ends {}
  if {[llength $start] && [llength $to]} {
    set ends [find_timing_paths -path_delay $delay -from $start -to $to \
      -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $ends]} {
    line [format "  %-14s no path" $label]
    return
  }
  set path_end [lindex $ends 0]
  line [format "  %-14s %-4s slack %7.1f  %s -> %s" $label $delay [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  puts $::path_file "==== $label"
  sta::redirect_string_begin
  report_checks -path_delay $delay -from $start -to $to \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
  puts $::path_file [sta::redirect_string_end]
}

line ""
line "named paths (ps)"
foreach {label delay from to} $top_paths {
  if {$view in {ndps_slice ndps_search}} {
    break
  }
  set end [get_ports -quiet $to]
  if {![llength $end]} {
    set end [get_pins -quiet $to]
  }
  named_path $label $delay $from $end
}
foreach {label delay from to} $entry_paths {
  lassign $to inst inner port
  switch $view {
    flat          { named_path $label $delay $from [get_pins -quiet $inst/$inner] }
    flow - top    { named_path $label $delay $from [get_pins -quiet $inst/$port] }
    default {
      set master [dict get $partitions $inst]
      if {$master eq $view} {
        named_path $label $delay $port [get_pins -quiet $inner]
      }
    }
  }
}
close $path_file
close $report
