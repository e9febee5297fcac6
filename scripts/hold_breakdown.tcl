# ============================================================================
# hold_breakdown.tcl
# Hold buffers of a database, grouped by the endpoints they feed
# ============================================================================
# usage: DB=FILE [OUT=FILE] openroad -no_init -exit scripts/hold_breakdown.tcl

read_db $::env(DB)
set block [ord::get_db_block]

proc endpoint_groups {net seen} {
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string match hold* $name] && [dict exists $seen $name] == 0} {
      dict set seen $name 1
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set output [$other getNet]
        }
      }
      if {$output ne "" && $output ne "NULL"} {
        lappend groups {*}[endpoint_groups $output $seen]
      }
      continue
    }
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend groups "macro or partition input"
    } elseif {$pin eq "SI"} {
      lappend groups [expr {[string match *u_ring* $name] ? "ring scan hop" : "scan hop"}]
    } elseif {[string match *u_ring* $name]} {
      lappend groups "ring functional"
    } else {
      lappend groups "functional"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend groups "output port"
  }
  return $groups
}

set counts {}
set total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  incr total
  # count each buffer once, at the first hold buffer of its string
  set input_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  set driver_is_hold 0
  if {$input_net ne "" && $input_net ne "NULL"} {
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
        set driver_is_hold 1
      }
    }
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set groups [lsort -unique [endpoint_groups $output [dict create $name 1]]]
  set key [expr {[llength $groups] ? [join $groups " + "] : "no endpoint"}]
  dict incr counts $key
}

set out [expr {[info exists ::env(OUT)] ? [open $::env(OUT) w] : "stdout"}]
puts $out [format "%-48s %8s" "endpoints fed" "buffers"]
foreach key [lsort [dict keys $counts]] {
  puts $out [format "%-48s %8d" $key [dict get $counts $key]]
}
puts $out [format "%-48s %8d" total $total]
if {$out ne "stdout"} {
  close $out
}
