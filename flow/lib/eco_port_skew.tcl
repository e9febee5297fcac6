# ============================================================================
# eco_port_skew.tcl
# ECO step: port registers clocked far from their mean arrival move to a
# nearby leaf of the same clock whose arrival is near that mean
# ============================================================================
# Sign-off holds every register on a port path within 5 % of the period
# (ASAP7, at least 30 ps) of those registers' mean clock arrival.  On
# top-10 the tree's leaves beside the crossbar arrive 55 ps apart at the
# slow corner (clkbuf_leaf_100 to 105 against 94 to 104, 237 um and 232 um
# east), and five port registers on the late leaves stood 62 to 82 ps
# after the mean (the ends of scan chains among the crossbar's delay-line
# registers, and the report port's valid registers).  The step reads the
# arrivals from the extracted wires, takes each flop over a share of the
# bar (eco_port_skew_share, default 0.75) off the mean, and joins its clock
# pin to the leaf net within eco_port_skew_radius um (default 40) whose
# loads' mean arrival is nearest that mean, if that comes at least 10 ps
# closer.  Only the clocks in eco_port_skew_clocks (default core_clk) are
# treated, and ports that sign-off's functional mode holds constant
# (eco_port_skew_constant, default scan_en and test_mode) start no path.  The
# leaf must be driven from the same clock port through buffers and
# inverters alone, so that no flop changes clock or gate.  Only flops
# move; clock gates stay on their nets.  The repairs after the step see
# the new arrivals (hold on the paths out of a flop clocked earlier).
#
# Defines eco_port_skew {} that returns the list of nets whose pins
# changed, for the route.

# Port registers: sequential cells reached from an input port through
# combinational standard cells, and those that reach an output port so.
proc eco_port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set queue {}
  # ports that sign-off's functional mode holds constant
  set skip [expr {[info exists ::eco_port_skew_constant] ? $::eco_port_skew_constant : {scan_en test_mode}}]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $skip} {
      continue
    }
    lappend queue [list $net [$bterm getIoType]]
  }
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net direction
    set key "[$net getName]/$direction"
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        if {[$master isSequential]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] INPUT]
          }
        }
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {[$master isSequential]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach in [$inst getITerms] {
          set in_net [$in getNet]
          if {[$in isInputSignal] && $in_net ne "NULL" && [$in_net getSigType] ni {POWER GROUND CLOCK}} {
            lappend queue [list $in_net OUTPUT]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# clock port behind a net, through buffers and inverters only
proc eco_free_clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc eco_clock_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "INF" || $arrival eq ""} {
    return ""
  }
  # the property is in the SDC's unit (ps here); the rest is in seconds
  return [sta::time_ui_sta $arrival]
}

proc eco_port_skew {report {apply 1}} {
  set block [ord::get_db_block]
  set share  [expr {[info exists ::eco_port_skew_share] ? $::eco_port_skew_share : 0.75}]
  set clocks [expr {[info exists ::eco_port_skew_clocks] ? $::eco_port_skew_clocks : {core_clk}}]
  set radius [ord::microns_to_dbu [expr {[info exists ::eco_port_skew_radius] ? $::eco_port_skew_radius : 40}]]
  set changed {}
  set stream [open $report w]

  # port registers by clock port
  set by_port [dict create]
  foreach inst [eco_port_registers] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set arrival [eco_clock_arrival $inst]
    if {$arrival eq ""} {
      continue
    }
    # a clock gate's pin counts in the mean as sign-off's does
    set port [eco_free_clock_port [$clock getNet]]
    if {$port eq ""} {
      set port [eco_gated_port [$clock getNet]]
    }
    if {$port eq ""} {
      continue
    }
    dict lappend by_port $port [list $inst $arrival]
  }
  if {![dict size $by_port]} {
    close $stream
    utl::error FLW 137 "no port register with a clock arrival"
  }

  # leaf nets: clock nets that only a buffer drives and only flops read
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    set only_flops 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential] &&
                ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks [$iterm getInst]
      } else {
        set only_flops 0
      }
    }
    if {$driver eq "" || !$only_flops || ![llength $sinks] ||
        ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set port [eco_free_clock_port $net]
    if {$port eq ""} {
      continue
    }
    set sum 0.0
    set count 0
    foreach sink $sinks {
      set arrival [eco_clock_arrival $sink]
      if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    if {$count} {
      lassign [$driver getLocation] x y
      dict lappend leaves $port [list $net [expr {$sum / $count}] $x $y $count]
    }
  }

  dict for {port entries} $by_port {
    if {$port ni $clocks} {
      continue
    }
    set clock [lindex [sta::find_clocks_matching $port 0 0] 0]
    set period [expr {$clock eq "" ? 0 : [$clock period]}]
    set bar [expr {max(0.05 * $period, 30e-12)}]
    set mean [expr {[tcl::mathop::+ {*}[lmap e $entries {lindex $e 1}]] / [llength $entries]}]
    puts $stream [format "clock %s: %d port registers, mean arrival %.1f ps, bar %.1f ps, target within %.1f ps" \
      $port [llength $entries] [expr {$mean * 1e12}] [expr {$bar * 1e12}] [expr {$share * $bar * 1e12}]]
    foreach entry $entries {
      lassign $entry inst arrival
      set off [expr {$arrival - $mean}]
      if {abs($off) <= $share * $bar || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set clock_iterm [$inst findITerm CLK]
      set old [$clock_iterm getNet]
      # a flop behind a clock gate stays on its gated net
      if {[eco_free_clock_port $old] ne $port} {
        puts $stream [format "  %-60s %+7.1f ps on %s: gated, stays" \
          [$inst getName] [expr {$off * 1e12}] [$old getName]]
        continue
      }
      lassign [$inst getLocation] fx fy
      set best ""
      set best_off $off
      if {[dict exists $leaves $port]} {
        foreach leaf [dict get $leaves $port] {
          lassign $leaf net leaf_mean lx ly count
          if {$net eq $old || abs($lx - $fx) + abs($ly - $fy) > $radius} {
            continue
          }
          # a leaf must bring the flop at least 10 ps nearer the mean
          if {abs($leaf_mean - $mean) < abs($best_off) && abs($leaf_mean - $mean) < abs($off) - 10e-12} {
            set best $leaf
            set best_off [expr {$leaf_mean - $mean}]
          }
        }
      }
      if {$best eq ""} {
        puts $stream [format "  %-60s %+7.1f ps on %s: no nearer leaf within the radius" \
          [$inst getName] [expr {$off * 1e12}] [$old getName]]
        continue
      }
      set net [lindex $best 0]
      if {!$apply} {
        puts $stream [format "  %-60s %+7.1f ps on %s, would join %s (loads' mean %+7.1f ps)" \
          [$inst getName] [expr {$off * 1e12}] [$old getName] [$net getName] [expr {$best_off * 1e12}]]
        continue
      }
      $clock_iterm disconnect
      $clock_iterm connect $net
      lappend changed [$old getName] [$net getName]
      puts $stream [format "  %-60s %+7.1f ps on %s -> %s (loads' mean %+7.1f ps)" \
        [$inst getName] [expr {$off * 1e12}] [$old getName] [$net getName] [expr {$best_off * 1e12}]]
      utl::info FLW 138 [format "port register %s from %s to %s (%+.1f ps to %+.1f ps off the mean)" \
        [$inst getName] [$old getName] [$net getName] [expr {$off * 1e12}] [expr {$best_off * 1e12}]]
    }
  }
  close $stream
  return [lsort -unique $changed]
}

# clock port behind a gated net: through any cell's clock input
proc eco_gated_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach name {A CLK} {
      set input [$driver findITerm $name]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}
