# ============================================================================
# checks_lib.tcl
# Inputs, verdict lines and reports of the final checks
# ============================================================================

set build      [expr {[info exists ::env(BUILD)] && $::env(BUILD) ne "" ? $::env(BUILD) : "build"}]
set checks_out [expr {[info exists ::env(CHECKS_OUT)] && $::env(CHECKS_OUT) ne "" ? $::env(CHECKS_OUT) : "$build/checks"}]
set views      [expr {[info exists ::env(CHECK_VIEWS)] && $::env(CHECK_VIEWS) ne "" ? $::env(CHECK_VIEWS) : "$checks_out/views"}]
set stage      [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne "" ? $::env(CHECK_STAGE) : "6_final"}]
file mkdir $checks_out

# ---------------------------------------------------------------- inputs
# The final stage brings its own netlist and extracted SPEF.  Any other
# stage is read through the netlist and placement estimate that
# stage_views.tcl writes beside the reports.
proc stage_file {level kind} {
  global build views stage
  switch $kind {
    odb     { return $build/$level/$stage.odb }
    netlist { return [expr {$stage eq "6_final" ? "$build/$level/6_final.v" : "$views/${level}_$stage.v"}] }
    spef    { return [expr {$stage eq "6_final" ? "$build/$level/6_final.spef" : "$views/${level}_$stage.spef"}] }
  }
  error "unknown stage file $kind"
}

# Stages from 4_cts on have a clock tree.
proc tree_built {} {
  return [expr {[regexp {^([0-9]+)_} $::stage - number] && $number >= 4}]
}

proc parasitics_source {} {
  return [expr {$::stage eq "6_final" ? "extracted" : "estimated from placement"}]
}

# ---------------------------------------------------------------- figures
# One figure a line: its keys, then its value.  Lines that begin with #
# are comments.
proc read_figures {file} {
  set result {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    dict set result {*}[lrange $line 0 end-1] [lindex $line end]
  }
  close $stream
  return $result
}

proc write_figures {file figures} {
  set stream [open $file w]
  dict for {key value} $figures {
    puts $stream [list $key $value]
  }
  close $stream
}

# ---------------------------------------------------------------- verdicts
set check_report  ""
set check_failed  0
set check_passed  0

proc open_report {file} {
  global check_report
  set check_report $file
  close [open $file w]
}

proc report_line {text} {
  puts $text
  if {$::check_report ne ""} {
    set out [open $::check_report a]
    puts $out $text
    close $out
  }
}

proc pass {item text} {
  incr ::check_passed
  report_line [format "PASS  %-28s %s" $item $text]
}

proc fail {item text} {
  incr ::check_failed
  report_line [format "FAIL  %-28s %s" $item $text]
}

proc note {text} {
  report_line "      $text"
}

# The condition is evaluated in the caller's scope.
proc judge {condition item text} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $item $text
  } else {
    fail $item $text
  }
}

# A missing input ends the check at once.
proc require_files {args} {
  set missing 0
  foreach file [lsort -unique $args] {
    if {![file exists $file]} {
      fail input "$file is missing"
      incr missing
    }
  }
  if {$missing} {
    finish
  }
}

proc finish {} {
  if {$::check_failed || $::check_passed == 0} {
    report_line "verdict FAIL ($::check_failed failed, $::check_passed passed)"
    exit 1
  }
  report_line "verdict PASS ($::check_passed passed)"
  exit 0
}
