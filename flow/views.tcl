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
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.model.lib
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

# ---------------------------------------------------------------- derates
# write_timing_model leaves the SDC's set_timing_derate out of every arc:
# the slice's fast view came out the same with and without them.  The
# level above derates a view's delay arcs with its own SDC (the top read
# the slice's clock-to-output arc at FF 5 % below the view's table), but
# not its setup and hold arcs, which therefore lacked the derates of the
# paths inside: at fft_q[9] the slice's fast view gave a hold arc of
# 56.0 ps, where the derated path inside needs 69.7 ps, and the top passed
# by 14.6 ps an input that flat timing missed by 0.4 ps (top-13).  Each
# input's setup and hold arcs therefore take the change in the input's
# slack that the derates make, rise and fall apart, less the change in its
# arrival: the SDC launches an input from a register's clock pin, whose
# derated clock path is not part of the view.
proc read_lines {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  return $lines
}

# {pin {type related ...} ...} of every constraint arc; a constraint of any
# other form stops the session
proc view_constraint_arcs {lines} {
  set arcs [dict create]
  set pin ""
  set type ""
  set related ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line - pin]} {
      continue
    }
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set type ""
      set related ""
      continue
    }
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line - related
    regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line - type
    if {[regexp {^\s*(rise|fall)_constraint\(([^)]*)\)} $line - edge template]} {
      if {$template ne "scalar" || $type ni {setup_rising hold_rising} || $related eq "" || $pin eq ""} {
        utl::error FLW 180 "view constraint not handled: pin $pin, timing_type $type, related pin $related, table $template"
      }
      dict set arcs $pin $type $related
    }
  }
  return $arcs
}

proc clock_of_port {name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $name} {
        return $clock
      }
    }
  }
  return ""
}

# slacks and arrivals of a port in ps, each max rise, max fall, min rise
# and min fall
proc port_times {port} {
  set pin [sta::get_port_pin $port]
  return [concat \
    [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      get_property $port $property
    }] \
    [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      get_property $pin $property
    }]]
}

set model $out/${design}_$corner.model.lib
set lines [read_lines $model]
set arcs [view_constraint_arcs $lines]
set ports [dict create]
dict for {pin types} $arcs {
  set port [get_ports -quiet $pin]
  if {[llength $port] != 1} {
    utl::error FLW 181 "view pin $pin names [llength $port] ports"
  }
  set related [lsort -unique [dict values $types]]
  if {[llength $related] != 1} {
    utl::error FLW 181 "view pin $pin has constraints against $related"
  }
  if {[clock_of_port $related] eq ""} {
    utl::error FLW 181 "no clock on $related, the related pin of $pin"
  }
  dict set ports $pin $port
}
set derated [dict create]
dict for {pin port} $ports {
  dict set derated $pin [port_times $port]
}
unset_timing_derate
set shifts [dict create]
set largest 0.0
dict for {pin port} $ports {
  set plain [port_times $port]
  set with [dict get $derated $pin]
  set shift {}
  foreach index {0 1 2 3} sign {1 1 -1 -1} {
    set slack_plain [lindex $plain $index]
    set slack_with [lindex $with $index]
    set arrival_plain [lindex $plain [expr {$index + 4}]]
    set arrival_with [lindex $with [expr {$index + 4}]]
    if {$slack_plain eq "INF" && $slack_with eq "INF"} {
      lappend shift 0.0
      continue
    }
    if {![string is double -strict $slack_plain] || ![string is double -strict $slack_with] ||
        ![string is double -strict $arrival_plain] || ![string is double -strict $arrival_with]} {
      utl::error FLW 182 "$pin: slack $slack_plain and $slack_with, arrival $arrival_plain and $arrival_with, without and with derates"
    }
    # a later launch takes setup slack and gives hold slack
    set value [expr {$slack_plain - $slack_with - $sign * ($arrival_with - $arrival_plain)}]
    lappend shift $value
    set largest [expr {max($largest, $value)}]
  }
  dict set shifts $pin $shift
}

# the model with each constraint value moved by its shift
set pin ""
set type ""
set edge ""
set patched 0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line - pin]} {
    set edge ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line - type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line - edge]} {
  } elseif {$edge ne "" && [regexp {^(\s*values\(")([-+0-9.eE]+)("\);\s*)$} $line - head value tail]} {
    lassign [dict get $shifts $pin] max_rise max_fall min_rise min_fall
    set shift [expr {$type eq "setup_rising" ? ($edge eq "rise" ? $max_rise : $max_fall)
                                             : ($edge eq "rise" ? $min_rise : $min_fall)}]
    set line [format "%s%.5f%s" $head [expr {$value + $shift}] $tail]
    set edge ""
    incr patched
  } elseif {[regexp {^\s*\}} $line]} {
  }
  lappend result $line
}
set expected [expr {2 * [llength [concat {*}[dict values [dict map {pin types} $arcs {dict keys $types}]]]]}]
if {$patched != $expected} {
  utl::error FLW 183 "$patched constraint values moved, $expected expected"
}
set stream [open $out/${design}_$corner.lib w]
puts -nonewline $stream [join $result \n]
close $stream
file delete $model
utl::info FLW 184 [format "%d constraint values of %d inputs moved by the derates, at most %.1f ps" \
  $patched [dict size $ports] $largest]
