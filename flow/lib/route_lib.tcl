# ============================================================================
# route_lib.tcl
# Procedures shared by the clock, route and final stages
# ============================================================================

# ---------------------------------------------------------------- corners
# Slow corner for setup, fast for hold, each with the partitions' own view
# of that corner.
proc read_corners {} {
  global lib_setup lib_hold hard_blocks build
  define_corners slow fast
  foreach lib $lib_setup {
    read_liberty -corner slow $lib
  }
  foreach lib $lib_hold {
    read_liberty -corner fast $lib
  }
  if {[info exists hard_blocks]} {
    foreach block $hard_blocks {
      read_liberty -corner slow $build/$block/${block}_slow.lib
      read_liberty -corner fast $build/$block/${block}_fast.lib
    }
  }
}

# The SDC is read once the tree stands, so that the port budgets follow
# the registers' mean clock arrival and every clock is propagated.
proc read_built_sdc {file} {
  set ::clock_tree_built 1
  read_checked_sdc $file
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- reports
proc report_corner_timing {dir stage} {
  set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e12}]
  set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1e12}]
  set out [open $dir/${stage}_timing.rpt w]
  puts $out [format "%-16s %10.1f ps" setup_wns $setup_wns]
  puts $out [format "%-16s %10.1f ps" setup_tns $setup_tns]
  puts $out [format "%-16s %10.1f ps" hold_wns $hold_wns]
  puts $out [format "%-16s %10.1f ps" hold_tns $hold_tns]
  close $out
  report_worst_paths $dir/${stage}_paths.rpt 20
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} \
    -digits 1 > $dir/${stage}_checks.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout input_pins} \
    -digits 1 > $dir/${stage}_hold.rpt
  report_clock_skew -digits 1 > $dir/${stage}_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_electrical.rpt
  utl::info FLW 51 [format "%s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns]
}

# allocator loop: the engines' pointer registers through the bank
# arbiters and grants back to themselves
proc report_alloc_loop {file} {
  set pointers {}
  foreach cell [all_registers -cells] {
    if {[string match *u_alloc.g_engine* [get_full_name $cell]]} {
      lappend pointers $cell
    }
  }
  if {[llength $pointers]} {
    report_worst_paths $file 10 -from $pointers -to $pointers
  }
}

# ---------------------------------------------------------------- SRAM clocks
# Each bank is clocked from the tree net whose arrival lies closest to
# lead ps ahead of the registers' mean, so that its input hold is met by
# the early clock and not by hold buffers, while its 218 ps
# clock-to-output still covers the registers' hold on its read data.
# The clock pins leave their net before the tree is built and join the
# chosen net after it.
proc detach_macro_clocks {masters} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      # a partition's abstract marks its clock pin as a signal
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk core_clk}} {
        lappend pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
  return $pins
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# buffer nets of the ungated tree below a net, with their drivers
proc tree_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found [list $next $inst]
        lappend queue $next
      }
    }
  }
  return $found
}

proc attach_macro_clocks {pins lead} {
  if {![llength $pins]} {
    return
  }
  set block [ord::get_db_block]
  estimate_parasitics -placement

  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "INF" && $arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 82 "no register clock arrival found"
  }
  set target [expr {$sum / $count - $lead}]

  foreach entry $pins {
    lassign $entry iterm name
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    set best_cost 1e9
    foreach candidate [tree_nets [$block findNet $name]] {
      lassign $candidate net driver
      set output [get_pins -quiet [$driver getName]/Y]
      if {$output eq ""} {
        continue
      }
      set arrival [get_property $output arrival_max_rise]
      lassign [$driver getLocation] x y
      set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $arrival $distance]
      }
    }
    if {$best eq ""} {
      utl::error FLW 80 "no tree net for [[$iterm getInst] getName]"
    }
    lassign $best net arrival distance
    $iterm connect $net
    utl::info FLW 81 [format "%s clocked from %s, %.0f ps against the registers' %.0f ps, %.0f um away" \
      [[$iterm getInst] getName] [$net getName] $arrival [expr {$target + $lead}] $distance]
  }
}

# ---------------------------------------------------------------- gated branches
# The tree builder hangs each clock gate at the depth of the registers, so
# the gate and its own subtree come on top of the common latency, and gated
# registers arrive up to 80 ps after free ones.  Each gate is moved up the
# tree by that difference, onto the ungated net whose arrival is closest.
proc branch_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc mean_arrival {pin_names} {
  set sum 0.0
  set count 0
  foreach name $pin_names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "INF" && $arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc rebalance_gated_clocks {clock_port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock_port] getNet]
  estimate_parasitics -placement

  # free registers: sinks reached through buffers alone
  set free_pins {}
  foreach net [concat [list $root] [lmap entry [tree_nets $root] {lindex $entry 0}]] {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![string match BUF* [$master getName]] \
            && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        lappend free_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set free [mean_arrival $free_pins]
  if {$free eq ""} {
    utl::error FLW 83 "no free register on $clock_port"
  }

  set tree [list [$root getName]]
  foreach entry [tree_nets $root] {
    lappend tree [[lindex $entry 0] getName]
  }
  set moves {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [$clock_net getName] ni $tree} {
      continue
    }
    set gated [mean_arrival [branch_sinks [output_net $inst]]]
    if {$gated eq ""} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set now [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    lappend moves [list $clock_pin [expr {$now - ($gated - $free)}] [expr {$gated - $free}]]
  }

  set candidates [tree_nets $root]
  foreach move $moves {
    lassign $move clock_pin target late
    if {$late < 10.0} {
      continue
    }
    lassign [$clock_pin getAvgXY] - pin_x pin_y
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
      lassign $candidate net driver
      set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
      lassign [$driver getLocation] x y
      set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      set cost [expr {abs($arrival - $target)}]
      if {$distance <= 40.0 && $cost < $best_cost} {
        set best_cost $cost
        set best [list $net $arrival]
      }
    }
    # a move that leaves the branch off by more than half its lateness is
    # no gain
    if {$best ne "" && $best_cost < 0.5 * $late} {
      lassign $best net arrival
      $clock_pin disconnect
      $clock_pin connect $net
      utl::info FLW 84 [format "%s moved to %s at %.0f ps, its registers %.0f ps late" \
        [[$clock_pin getInst] getName] [$net getName] $arrival $late]
    }
  }
  estimate_parasitics -placement
  utl::info FLW 85 [format "free registers on %s at %.0f ps" $clock_port $free]
}

# ---------------------------------------------------------------- far sinks
# The tree builder leaves a few registers on a leaf buffer far from them
# (run close-1: a read-port register 90 um from its leaf, 144 ps of clock
# slew at TT against 60).  Each register farther than limit um from its
# leaf buffer moves to the nearest leaf buffer of the same tree, that is of
# the same clock gate or root.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gather_far_sinks {limit} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || ![regexp {^clknet_(?:leaf_[0-9]+|[0-9]+_[0-9]+__leaf)_(.+)$} [$net getName] - tree]} {
      continue
    }
    dict lappend leaves $tree [list $inst $net]
  }

  set limit_dbu [ord::microns_to_dbu $limit]
  set moved 0
  dict for {tree members} $leaves {
    foreach member $members {
      lassign $member driver net
      lassign [inst_center $driver] drive_x drive_y
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} {
          continue
        }
        lassign [inst_center $inst] x y
        set distance [expr {abs($x - $drive_x) + abs($y - $drive_y)}]
        if {$distance <= $limit_dbu} {
          continue
        }
        set best ""
        set best_distance $distance
        foreach other $members {
          lassign $other other_driver other_net
          lassign [inst_center $other_driver] other_x other_y
          set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$other_distance < $best_distance} {
            set best $other_net
            set best_distance $other_distance
          }
        }
        if {$best ne "" && $best_distance < $distance / 2} {
          $iterm connect $best
          incr moved
          utl::info FLW 100 [format "%s moved from %s to %s, %.0f um to %.0f um" [$inst getName] \
            [$net getName] [$best getName] [ord::dbu_to_microns $distance] [ord::dbu_to_microns $best_distance]]
        }
      }
    }
  }
  utl::info FLW 101 "$moved registers moved to a nearer leaf buffer"
}

# ---------------------------------------------------------------- root buffers
# The tree builder places the buffers that the clock port drives at the
# centroid of their sinks.  At the top that put the register tree's root
# 60 um south of the port in a channel, and its routed port net added
# 110 ps to every register (run top-5n), so each is moved beside its port.
proc place_root_buffers {clock_port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL"} {
    return
  }
  lassign [$bterm getFirstPinLocation] - port_x port_y
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($port_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($port_y - $row_height, [$core yMin]), [$core yMax] - $row_height)}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    utl::info FLW 102 [format "%s moved beside port %s, %.0f um" [$inst getName] $clock_port \
      [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]]
  }
}

# A small gated tree gets no sink clustering, so its leaves spread up to
# 155 um (run close-2: 106 ps of clock slew at TT on u_despread.q1[6]),
# and the SRAM clock pins hang on trunk nets.  Sinks still farther than
# limit um from their driver get a buffer of their own group, formed from
# the far sinks within half the limit of each other.
proc split_far_sinks {limit} {
  set block [ord::get_db_block]
  # the registers moved by odb leave the estimates stale (EST-0104)
  estimate_parasitics -placement
  set limit_dbu [ord::microns_to_dbu $limit]
  set group_dbu [expr {$limit_dbu / 2}]
  set buffers 0
  set lifted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [inst_center $driver] drive_x drive_y
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || !([$master isSequential] || [$master isBlock])} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      if {abs($x - $drive_x) + abs($y - $drive_y) > $limit_dbu} {
        lappend far [list $iterm $x $y]
      }
    }
    while {[llength $far]} {
      lassign [lindex $far 0] - seed_x seed_y
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_dbu} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach sink $group {
        lassign $sink iterm x y
        incr sum_x $x
        incr sum_y $y
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set count [llength $group]
      set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
      set name clkfar_[incr buffers]
      insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -location $location \
        -load_pins $pins -buffer_name $name -net_name clkfar_net_$buffers
      # A group of registers behind a leaf buffer takes its clock from the
      # leaf's own input, so that the new buffer stands in for the leaf in
      # the latency: driven from the leaf's output, it made the slice's input
      # port registers 70 ps later than the mean of all clock pins (run
      # close-3's global route), over the 52 ps that sign-off allows.
      # Macro clock pins keep the insertion that attach_macro_clocks gave.
      set registers_only 1
      foreach sink $group {
        if {[[[[lindex $sink 0] getInst] getMaster] isBlock]} {
          set registers_only 0
        }
      }
      set leaf_input [$driver findITerm A]
      if {$registers_only && [string match BUF* [[$driver getMaster] getName]] && $leaf_input ne "NULL"} {
        # the buffer is found through its load: with one load pin,
        # insert_buffer ignores the names that it is given (RSZ-0069)
        set parent [$leaf_input getNet]
        set input NULL
        set new_net [[lindex $group 0 0] getNet]
        foreach iterm [$new_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
          }
        }
        if {$parent ne "NULL" && [$parent getSigType] eq "CLOCK" && $input ne "NULL"} {
          $input disconnect
          $input connect $parent
          incr lifted
        }
      }
    }
  }
  utl::info FLW 103 "$buffers buffers for clock sinks farther than $limit um from their driver, $lifted of them driven from the leaf's input"
}
