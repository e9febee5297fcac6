# ============================================================================
# flat_timing.tcl
# Top timing through the partitions' own netlists
# ============================================================================

source flow/lib/common.tcl
source scripts/checks_lib.tcl

set view   $::env(TIMING_VIEW)
set corner $::env(TIMING_CORNER)
set mode   $::env(TIMING_MODE)
if {$view ni {flat top ndps_slice ndps_search} || $corner ni {slow fast} || $mode ni {func shift}} {
  error "unknown view $view, corner $corner or mode $mode"
}
set name   ${view}_${corner}_$mode
set delay  [expr {$corner eq "slow" ? "max" : "min"}]
set check  [expr {$corner eq "slow" ? "setup" : "hold"}]
open_report $checks_out/timing_$name.rpt
file delete $checks_out/timing_${name}_worst.txt $checks_out/timing_${name}_paths.txt
set figures [open $checks_out/timing_$name.fig w]

# ---------------------------------------------------------------- libraries
# slow reads every level's lib_setup, fast its lib_hold
set libs {}
foreach level {ndps_slice ndps_search ndps_top} {
  source flow/$level/setup.tcl
  foreach lib [expr {$corner eq "slow" ? $lib_setup : $lib_hold}] {
    if {$lib ni $libs} {
      lappend libs $lib
    }
  }
}
set partitions {u_slice0 ndps_slice u_slice1 ndps_slice u_slice2 ndps_slice u_slice3 ndps_slice u_search ndps_search}

# ---------------------------------------------------------------- inputs
switch $view {
  flat {
    set design ndps_top
    set netlists [lmap level {ndps_top ndps_slice ndps_search} {stage_file $level netlist}]
    set sdc [expr {[info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : "constraints/ndps_top/$mode.sdc"}]
  }
  top {
    set design ndps_top
    set netlists [list [stage_file ndps_top netlist]]
    lappend libs $build/ndps_slice/ndps_slice_$corner.lib $build/ndps_search/ndps_search_$corner.lib
    note "partition views $build/ndps_slice/ndps_slice_$corner.lib $build/ndps_search/ndps_search_$corner.lib"
    set sdc [expr {[info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : "constraints/ndps_top/$mode.sdc"}]
  }
  default {
    set design $view
    set netlists [list [stage_file $view netlist]]
    set sdc constraints/$view/$mode.sdc
  }
}
set spefs [list [stage_file $design spef]]
if {$view eq "flat"} {
  foreach {inst master} $partitions {
    lappend spefs [stage_file $master spef]
  }
}
require_files {*}$libs {*}$netlists {*}$spefs $sdc
note "$view view, $corner corner ($check), $mode mode, stage $stage, parasitics [parasitics_source]"
note "sdc $sdc"

# ---------------------------------------------------------------- design
foreach lib $libs {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}

# The final netlists keep taps and fill, which have no Liberty cell and
# become empty black boxes.  Any other missing module fails.
sta::redirect_string_begin
link_design $design
set link_log [sta::redirect_string_end]
set unresolved {}
foreach {- module} [regexp -all -inline {module (\S+) not found} $link_log] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)\S*_ASAP7_75t_(L|SL)$} $module] && $module ni $unresolved} {
    lappend unresolved $module
  }
}
judge {[llength $unresolved] == 0} link \
  [string trim "[llength $unresolved] modules without a netlist or Liberty cell $unresolved"]

# Each copy must be the partition's netlist, not a leaf cell.
if {$view eq "flat"} {
  foreach {inst master} $partitions {
    set cell [get_cells -quiet $inst]
    set leaves [llength [get_cells -quiet $inst/*]]
    judge {[llength $cell] == 1 && [get_property $cell is_hierarchical] && $leaves > 1000} \
      "netlist $inst" "$master from its netlist, $leaves cells inside"
  }
}

# ---------------------------------------------------------------- parasitics
read_spef [lindex $spefs 0]
if {$view eq "flat"} {
  foreach {inst master} $partitions spef [lrange $spefs 1 end] {
    read_spef -path $inst $spef
  }
}

# ---------------------------------------------------------------- constraints
# Any warning while the SDC is read, such as a name that matches nothing,
# fails the run.
# Once the tree stands the SDC takes its port budgets from the registers'
# clock arrival, as the flow and sign-off read it (::clock_tree_built).
if {[tree_built]} {
  set ::clock_tree_built 1
}
# The port budgets are the top's: its SDC takes them against the register
# of the top nearest the mean clock arrival of the top's own registers,
# which is what the top view and sign-off read.  Read flat, the same SDC
# would average over every partition register as well, and at SS took a
# reference 124.0 ps later (395.0 against 271.0 ps on top-10's third ECO
# round), which moved every port budget.  The flat view therefore reads a
# copy of the SDC in which each at_mean_arrival call names the top view's
# reference register, from the top view's figures.
if {$view eq "flat"} {
  set top_file $checks_out/timing_top_${corner}_$mode.fig
  if {![file exists $top_file]} {
    fail constraints "$top_file is missing, which names the top view's reference registers"
    finish
  }
  set top_figures [read_figures $top_file]
  # the SDC's text with the project's SDC files that it sources put in
  # their place (the sign-off command's sdc.tcl stays sourced)
  proc sdc_text {file} {
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    set text {}
    foreach line $lines {
      if {[regexp {^\s*source\s+(constraints/\S+|tests/\S+)\s*$} $line - inner]} {
        lappend text "# ---- $inner" [sdc_text $inner] "# ---- end of $inner"
      } else {
        lappend text $line
      }
    }
    return [join $text \n]
  }
  set text [sdc_text $sdc]
  set calls [regexp -all -inline {\[at_mean_arrival (\S+)\]} $text]
  if {![llength $calls]} {
    fail constraints "no at_mean_arrival call in $sdc"
    finish
  }
  foreach {call clock} $calls {
    if {![dict exists $top_figures reference $clock]} {
      fail constraints "no reference register of $clock in $top_file"
      finish
    }
    set pin [dict get $top_figures reference $clock]
    set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
    note "port budgets of $clock against the top view's reference $pin"
  }
  set sdc $checks_out/timing_${name}.sdc
  set stream [open $sdc w]
  puts $stream "# Generated by scripts/flat_timing.tcl from the top's SDC, with the top view's reference registers"
  puts -nonewline $stream $text
  close $stream
  note "sdc $sdc"
}
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$sdc_failed} {
  fail constraints "reading $sdc failed: $message"
  finish
}
set sdc_warnings [regexp -all -line {^Warning} $sdc_log]
judge {$sdc_warnings == 0} constraints "$sdc_warnings warnings while reading $sdc"

# port budgets' reference registers
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    note [format "port budgets of %s against %s (mean clock arrival %.1f ps)" \
      $clock $label [mean_clock_arrival $clock]]
    puts $figures [list reference $clock $label]
  }
}

# An unbuilt tree would be propagated as one huge net, so clocks stay
# ideal before clock-tree synthesis.
if {[tree_built]} {
  set_propagated_clock [all_clocks]
  note "clocks propagated"
} else {
  note "clocks ideal, no tree before 4_cts"
}

# ---------------------------------------------------------------- annotation
# A driver whose net has no load needs no parasitics, and before the tree
# is built the placement estimate leaves the clock nets out.
sta::worst_slack_cmd max
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation - count]} {
  fail parasitics "report_parasitic_annotation not understood"
} else {
  set clock_sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set missing {}
  foreach driver [lrange [split [string trim $annotation] "\n"] 1 end] {
    set driver [string trim $driver]
    if {$driver eq "" || [string match "Found *" $driver]} {
      continue
    }
    set pin [get_pins -quiet $driver]
    if {![llength $pin]} {
      if {![tree_built] && $driver in $clock_sources} {
        continue
      }
      lappend missing $driver
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
      continue
    }
    if {![tree_built] && [llength [get_property $pin clocks]]} {
      continue
    }
    lappend missing $driver
  }
  judge {[llength $missing] == 0} parasitics \
    [string trim "[llength $missing] loaded drivers without parasitics [lrange $missing 0 4]"]
  if {[regexp {Found (\d+) partially unannotated drivers} $annotation - partial]} {
    note "$partial drivers partly annotated"
  }
}

# ---------------------------------------------------------------- totals
set wns [expr {[sta::worst_slack_cmd $delay] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
puts $figures [list wns $wns]
puts $figures [list tns $tns]
report_line ""

proc path_line {path_end} {
  return [format "%9.1f  %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

# ---------------------------------------------------------------- worst paths
report_line "worst $check paths (slack ps, start, end)"
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10 \
                    -endpoint_path_count 1 -sort_by_slack] {
  report_line [path_line $path_end]
}
report_line ""
report_checks -path_delay $delay -group_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $checks_out/timing_${name}_worst.txt

# ---------------------------------------------------------------- boundaries
# Searches with -from or -through time the whole design again, which at
# the final stage takes minutes, so the boundary figures come from pin
# slacks.  A crossing's worst slack is the worst slack among the leaf
# loads of its net on the far side of the boundary, clock pins left out.
# Nothing is asked of a hierarchical pin but its name and direction, as
# OpenSTA 3.1 crashes on is_clock there.
proc glob_escape {name} {
  return [string map {[ \[ ] \] * \* ? \?} $name]
}

proc pin_slack {pin} {
  return [get_property $pin [expr {$::delay eq "max" ? "slack_max" : "slack_min"}]]
}

# Leaf input pins on a net, through the ports of any partition copy that
# it enters
proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property [get_cells -of_objects $pin] is_hierarchical]} {
      if {[get_property $pin direction] eq "input"} {
        set inner [get_nets -quiet [glob_escape [get_full_name $pin]]]
        if {[llength $inner]} {
          lappend loads {*}[get_pins -quiet -of_objects $inner -filter "direction==input"]
        }
      }
    } elseif {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

# {slack load} of the worst load across one side of a copy
proc worst_crossing {inst direction} {
  global view
  set worst {}
  foreach pin [get_pins -quiet $inst/*] {
    if {[get_property $pin direction] ne $direction} {
      continue
    }
    if {$direction eq "input"} {
      if {$view eq "top"} {
        set loads [list $pin]
      } else {
        set inner [get_nets -quiet [glob_escape [get_full_name $pin]]]
        set loads [expr {[llength $inner] ? [get_pins -quiet -of_objects $inner -filter "direction==input"] : {}}]
      }
    } else {
      set loads {}
      foreach load [net_loads [get_nets -quiet -of_objects $pin]] {
        if {[string first $inst/ [get_full_name $load]] != 0} {
          lappend loads $load
        }
      }
    }
    foreach load $loads {
      if {[llength [get_property $load clocks]]} {
        continue
      }
      set slack [pin_slack $load]
      if {$slack ne "INF" && ($worst eq "" || $slack < [lindex $worst 0])} {
        set worst [list $slack $load]
      }
    }
    # an output that drives a top port directly
    if {$direction eq "output"} {
      foreach port [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
        set path_end [lindex [find_timing_paths -path_delay $::delay -to $port -group_path_count 1] 0]
        if {$path_end ne "" && ($worst eq "" || [get_property $path_end slack] < [lindex $worst 0])} {
          set worst [list [get_property $path_end slack] $port]
        }
      }
    }
  }
  return $worst
}

# The worst path through one pin.  Its startpoint comes from the pin's
# worst arrival, so the search runs from that one point.
proc path_through {pin slack} {
  global delay
  if {[llength [get_ports -quiet [glob_escape [get_full_name $pin]]]] && [string first / [get_full_name $pin]] < 0} {
    return [lindex [find_timing_paths -path_delay $delay -to $pin -group_path_count 1] 0]
  }
  set start ""
  set arrival [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $delay]
  if {$arrival ne "NULL" && $arrival ne ""} {
    set points [$arrival pins]
    set start [lindex $points end]
    foreach point $points {
      if {[get_property $point is_register_clock]} {
        set start $point
        break
      }
    }
  }
  set ends [get_fanout -from $pin -endpoints_only -flat]
  set to [expr {[llength $ends] ? [list -through $pin -to $ends] : [list -to $pin]}]
  set path_end ""
  if {$start ne ""} {
    set path_end [lindex [find_timing_paths -path_delay $delay -from $start {*}$to -group_path_count 1] 0]
  }
  if {$path_end eq "" || abs([get_property $path_end slack] - $slack) > 0.05} {
    set path_end [lindex [find_timing_paths -path_delay $delay {*}$to -group_path_count 1] 0]
  }
  return $path_end
}

set boundary {}
if {$view in {flat top}} {
  report_line "worst $check path across each partition boundary"
  foreach {inst master} $partitions {
    foreach direction {input output} {
      set worst [worst_crossing $inst $direction]
      if {$worst eq ""} {
        fail "boundary $inst $direction" "no constrained path crosses it"
        continue
      }
      lassign $worst slack load
      dict set boundary $inst $direction $slack
      puts $figures [list boundary $inst $direction $slack]
      set path_end [path_through $load $slack]
      if {$path_end eq ""} {
        report_line [format "  %-8s %-6s %9.1f  through %s" $inst $direction $slack [get_full_name $load]]
        continue
      }
      report_line [format "  %-8s %-6s %s" $inst $direction [path_line $path_end]]
      sta::redirect_file_append_begin $checks_out/timing_${name}_paths.txt
      sta::report_path_end $path_end
      sta::redirect_file_end
    }
  }
  report_line ""
}

# ---------------------------------------------------------------- inside
# Worst path that starts and ends on registers of one copy.  Paths to the
# copy's registers are listed worst first, which needs no new search, and
# the first that starts inside is taken.
proc inside_path {cells prefix} {
  global delay
  if {![llength $cells]} {
    return {}
  }
  foreach path_end [find_timing_paths -path_delay $delay -to $cells -group_path_count 500 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    if {![get_property $start is_port] && [string first $prefix [get_full_name $start]] == 0} {
      return $path_end
    }
  }
  return [lindex [find_timing_paths -path_delay $delay -from $cells -to $cells \
    -group_path_count 1 -sort_by_slack] 0]
}

set registers {}
foreach cell [all_registers -cells] {
  set path [split [get_full_name $cell] /]
  dict lappend registers [expr {[llength $path] > 1 ? [lindex $path 0] : ""}] $cell
}

set inside {}
if {$view eq "flat"} {
  report_line "worst $check path inside each partition copy"
  foreach {inst master} $partitions {
    set path_end [inside_path [expr {[dict exists $registers $inst] ? [dict get $registers $inst] : {}}] $inst/]
    if {$path_end eq ""} {
      fail "inside $inst" "no path between its registers"
      continue
    }
    dict set inside $inst [get_property $path_end slack]
    report_line [format "  %-8s %s" $inst [path_line $path_end]]
    sta::redirect_file_append_begin $checks_out/timing_${name}_paths.txt
    sta::report_path_end $path_end
    sta::redirect_file_end
  }
  report_line ""
} elseif {$view in {ndps_slice ndps_search}} {
  set path_end [inside_path [dict get $registers ""] ""]
  if {$path_end eq ""} {
    fail inside "no path between registers"
  } else {
    puts $figures [list inside [get_property $path_end slack]]
    report_line "worst $check path between registers"
    report_line "  [path_line $path_end]"
  }
}
close $figures

# ---------------------------------------------------------------- verdict
# Only the flat view judges slack; the others are its references.
if {$view ne "flat"} {
  report_line [format "%s WNS %.1f ps, TNS %.1f ps" $check $wns $tns]
  pass figures "$view view timed"
  finish
}

judge {$wns >= 0} "$check WNS" [format "%.1f ps" $wns]
judge {$tns >= 0} "$check TNS" [format "%.1f ps" $tns]
dict for {inst directions} $boundary {
  dict for {direction slack} $directions {
    judge {$slack >= 0} "boundary $inst $direction" [format "%.1f ps" $slack]
  }
}
dict for {inst slack} $inside {
  judge {$slack >= 0} "inside $inst" [format "%.1f ps" $slack]
}

# ---------------------------------------------------------------- references
# The top with the partitions' Liberty views, and each partition alone
report_line ""
report_line "flat against the references (ps, flat minus reference)"
set top_file $checks_out/timing_top_${corner}_$mode.fig
if {![file exists $top_file]} {
  fail "reference top" "$top_file is missing"
} else {
  set top [read_figures $top_file]
  foreach key {wns tns} label {"WNS flat, top alone" "TNS flat, top alone"} {
    if {![dict exists $top $key]} {
      fail "reference top" "no $key figure in $top_file"
      continue
    }
    set flat [set $key]
    report_line [format "  %-24s %9.1f %9.1f %+8.1f" $label $flat [dict get $top $key] \
      [expr {$flat - [dict get $top $key]}]]
  }
  dict for {inst directions} $boundary {
    dict for {direction slack} $directions {
      if {[dict exists $top boundary $inst $direction]} {
        set alone [dict get $top boundary $inst $direction]
        report_line [format "  %-24s %9.1f %9.1f %+8.1f" "$inst $direction" $slack $alone [expr {$slack - $alone}]]
      } else {
        fail "reference top" "no $inst $direction figure in $top_file"
      }
    }
  }
  pass "reference top" "compared with $top_file"
}
foreach master {ndps_slice ndps_search} {
  set file $checks_out/timing_${master}_${corner}_$mode.fig
  if {![file exists $file]} {
    fail "reference $master" "$file is missing"
    continue
  }
  set reference [read_figures $file]
  if {![dict exists $reference inside]} {
    fail "reference $master" "no inside figure in $file"
    continue
  }
  set alone [dict get $reference inside]
  foreach {inst of} $partitions {
    if {$of eq $master && [dict exists $inside $inst]} {
      set slack [dict get $inside $inst]
      report_line [format "  %-24s %9.1f %9.1f %+8.1f" "$inst inside, alone" $slack $alone [expr {$slack - $alone}]]
    }
  }
  pass "reference $master" "compared with $file"
}
finish
