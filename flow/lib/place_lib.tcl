# ============================================================================
# place_lib.tcl
# Procedures shared by the placement stages
# ============================================================================

# ---------------------------------------------------------------- constraints

# Any warning while the SDC is read, such as a name that matches nothing,
# stops the stage.
proc read_checked_sdc {file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    utl::error FLW 40 "reading $file failed: $message"
  }
  set warnings [regexp -all -line {^\[WARNING} $log]
  if {$warnings} {
    utl::error FLW 41 "$warnings warnings while reading $file"
  }
}

# check_setup covers register pins.  A port without a delay is no endpoint
# to it, so each port's worst path is asked for as well, and a port whose
# path has no required time is unconstrained.
proc check_constrained {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {[string trim $log] ne ""} {
    utl::error FLW 42 "check_setup found unconstrained endpoints or clocking faults"
  }

  set clock_ports [get_ports -quiet [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
  set loose {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {$port in $clock_ports} {
      continue
    }
    set from_or_to [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $from_or_to $port -unconstrained -group_path_count 1]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] eq "INF"} {
      lappend loose [get_full_name $port]
    }
  }
  if {[llength $loose]} {
    utl::error FLW 44 "[llength $loose] ports unconstrained: [lrange $loose 0 9]"
  }
  utl::info FLW 43 "every endpoint and port constrained"
}

# Estimated parasitics from the platform's layer figures, with the clock
# on M5 (19 ohm/um in place of the platform's 51).  The 5 % OCV derates
# come with the SDC.
proc timing_setup {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# ---------------------------------------------------------------- reports

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc box_area {box} {
  return [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

# Utilization as the specification defines it: standard-cell area over the
# core less macros and placement blockages.
proc utilization {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set cells 0.0
  set taps  0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [cell_area $inst]}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set taps [expr {$taps + [cell_area $inst]}]
    } else {
      set cells [expr {$cells + [cell_area $inst]}]
      incr count
    }
  }
  set blocked 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set blocked [expr {$blocked + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  }
  set free [expr {[box_area $core] - $macros - $blocked}]
  return [dict create cells $count cell_area $cells tap_area $taps macro_area $macros \
    blocked_area $blocked core_area [box_area $core] free_area $free \
    utilization [expr {100.0 * ($cells + $taps) / $free}]]
}

proc report_utilization {file} {
  set figures [utilization]
  set out [open $file w]
  dict for {name value} $figures {
    puts $out [format "%-16s %12.3f" $name $value]
  }
  close $out
  return $figures
}

proc net_hpwl {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return 0.0
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# One line a path: slack, start, end, logic depth and wire length.
proc report_worst_paths {file count args} {
  set out [open $file w]
  puts $out [format "%9s %6s %9s  %-44s %s" slack_ps depth wire_um startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set points [get_property $path_end points]
    set depth 0
    set wire 0.0
    set nets {}
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr depth
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          lappend nets [get_name $net]
        }
      }
    }
    foreach name $nets {
      set wire [expr {$wire + [net_hpwl $name]}]
    }
    puts $out [format "%9.1f %6d %9.1f  %-44s %s" [get_property $path_end slack] \
      [expr {$depth - 1}] $wire \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  close $out
}

proc report_stage_timing {dir stage} {
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set out [open $dir/${stage}_timing.rpt w]
  puts $out [format "%-16s %10.1f ps" setup_wns $wns]
  puts $out [format "%-16s %10.1f ps" setup_tns $tns]
  close $out
  report_worst_paths $dir/${stage}_paths.rpt 20
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} \
    -digits 1 > $dir/${stage}_checks.rpt
  utl::info FLW 50 [format "%s setup WNS %.1f ps, TNS %.1f ps" $stage $wns $tns]
}

# ---------------------------------------------------------------- allocator loop
# The allocator loop keeps 150 ps of setup slack at the slow corner for the
# ECO's priority logic.  Repair sees that margin as a tighter bound on the
# loop alone, which the sign-off SDC does not carry.
proc alloc_pointers {} {
  set pointers {}
  foreach cell [all_registers -cells] {
    if {[string match *u_alloc.g_engine* [get_full_name $cell]]} {
      lappend pointers $cell
    }
  }
  return $pointers
}

proc repair_alloc_loop {period margin} {
  set pointers [alloc_pointers]
  if {![llength $pointers]} {
    return
  }
  set_max_delay [expr {$period - $margin}] -from $pointers -to $pointers
  repair_timing -setup -setup_margin 0 -repair_tns 100
}
