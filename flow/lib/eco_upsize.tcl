# ============================================================================
# eco_upsize.tcl
# Drivers of pins that the repairs leave over the slew limit are sized up
# ============================================================================
# Top-10's second ECO round ended with four pins over the 320 ps slew limit
# on the extracted wires, and repair_design inserted and resized nothing for
# them: a BUFx2 that drives 100 um across the search partition, where no
# row is for a buffer, and three INVx1 that drive 160 um down the channel
# to u_slice1's read-request pins.  Each such net's driver is therefore
# replaced by the smallest cell of the same function and threshold voltage
# whose slews on the net (every load, the driver's output) and at the
# driver's own inputs are within the limit less the margin, on the wires
# of the SPEF that the stage read.  A driver that no size brings within it
# keeps the largest size that lowered the worst slew, and the step says so.

# pin name, limit and slew of every pin over its slew limit
proc eco_slew_violators {} {
  set file $::out/reports/eco_upsize_scan.rpt
  report_check_types -max_slew -violators > $file
  set rows {}
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)} $line - name limit slew slack]} {
      lappend rows [list $name $limit $slew]
    }
  }
  close $report
  file delete $file
  return $rows
}

# worst slew in ps on the driver's net and at the driver's inputs
proc eco_driver_worst_slew {cell net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc eco_upsize_drivers {report_file margin_percent} {
  set out_report [open $report_file w]
  puts $out_report "Drivers sized up for slew (limit less $margin_percent %)"
  puts $out_report [format "%-44s %-22s %-22s %9s %9s" Driver From To "Before" "After"]
  set changed 0
  set done {}
  foreach row [eco_slew_violators] {
    lassign $row name limit slew
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # a port: nothing to size
      puts $out_report "$name: a port, not sized"
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set net [get_nets -quiet -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        puts $out_report "$name: no single driving cell pin, not sized"
        continue
      }
    }
    set net [get_nets -of_objects $driver]
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    # the clock tree stays as it is built
    set db_net [[ord::get_db_block] findNet [get_full_name $net]]
    if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} {
      puts $out_report "$name: on clock net [get_full_name $net], not sized"
      continue
    }
    if {[lsearch -exact $done $cell_name] >= 0} {
      continue
    }
    lappend done $cell_name
    set lib_cell [get_lib_cells -of_objects $cell]
    set master [get_property $cell ref_name]
    # same function, same threshold voltage suffix, larger area
    if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $master - family suffix]} {
      puts $out_report "$cell_name ($master): no size family, not sized"
      continue
    }
    set area [get_property $lib_cell area]
    set candidates {}
    set seen {}
    foreach other [get_lib_cells */${family}x*${suffix}] {
      set other_name [get_property $other name]
      if {[lsearch -exact $seen $other_name] >= 0 || ![regexp "^${family}x\[0-9p\]+f?${suffix}\$" $other_name]} {
        continue
      }
      lappend seen $other_name
      if {[get_property $other dont_use] || [get_property $other area] <= $area} {
        continue
      }
      if {![sta::equiv_cells $lib_cell $other]} {
        continue
      }
      lappend candidates [list [get_property $other area] $other_name]
    }
    set target [expr {$limit * (1.0 - $margin_percent / 100.0)}]
    set before [eco_driver_worst_slew $cell $net]
    set best_master $master
    set best_slew $before
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate - candidate_name
      replace_cell $cell $candidate_name
      set worst [eco_driver_worst_slew $cell $net]
      if {$worst < $best_slew} {
        set best_master $candidate_name
        set best_slew $worst
      }
      if {$worst <= $target} {
        break
      }
    }
    if {[get_property $cell ref_name] ne $best_master} {
      replace_cell $cell $best_master
    }
    if {$best_master ne $master} {
      incr changed
    }
    set note [expr {$best_slew <= $target ? "" : " (over the target of [format %.1f $target] ps)"}]
    puts $out_report [format "%-44s %-22s %-22s %9.1f %9.1f%s" $cell_name $master $best_master $before $best_slew $note]
    if {$note ne ""} {
      utl::warn FLW 141 "driver $cell_name sized to $best_master leaves [format %.1f $best_slew] ps, over [format %.1f $target] ps"
    }
  }
  close $out_report
  return $changed
}

# ---------------------------------------------------------------- partition inputs
# A partition's timing view holds its input constraints as scalars, taken
# at the view's own input slew, while the flat netlist times the cells
# behind the pin at the slew that the top delivers.  On top-10's third
# round, u_slice2's scan_in[0] came in at 278.9 ps through a BUFx2 that
# drove 29.7 fF, the hold buffer inside the slice behind it took 210.4 ps,
# and the flat check read -21.3 ps where the top view read +56.2 ps.  So
# the driver of each partition input pin with less than slack_limit ps of
# setup slack and more than target ps of slew is sized up as above, and
# where no size brings the pin within the target a buffer of its own goes
# beside the pin.
proc eco_partition_inputs {report_file target slack_limit} {
  set block [ord::get_db_block]
  set out_report [open $report_file w]
  puts $out_report "Partition input pins over $target ps of slew with less than $slack_limit ps of setup slack"
  puts $out_report [format "%-28s %-22s %-22s %-22s %9s %9s %9s" Pin Driver From To Slack Before After]
  set changed 0
  set buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set db_net [$iterm getNet]
      if {![$iterm isInputSignal] || $db_net eq "NULL" || [$db_net getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      set slack [get_property $pin slack_max]
      set before [get_property $pin slew_max]
      if {$slack eq "INF" || $slack >= $slack_limit || $before eq "" || $before <= $target} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        puts $out_report "$name: no single driving cell pin, not sized"
        continue
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      set best_master $master
      set best_slew $before
      if {[regexp {^([A-Za-z0-9]+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $master - family suffix]} {
        set lib_cell [get_lib_cells -of_objects $cell]
        set area [get_property $lib_cell area]
        set candidates {}
        set seen {}
        foreach other [get_lib_cells */${family}x*${suffix}] {
          set other_name [get_property $other name]
          if {[lsearch -exact $seen $other_name] >= 0 || ![regexp "^${family}x\[0-9p\]+f?${suffix}\$" $other_name]} {
            continue
          }
          lappend seen $other_name
          if {[get_property $other dont_use] || [get_property $other area] <= $area
              || ![sta::equiv_cells $lib_cell $other]} {
            continue
          }
          lappend candidates [list [get_property $other area] $other_name]
        }
        foreach candidate [lsort -real -index 0 $candidates] {
          lassign $candidate - candidate_name
          replace_cell $cell $candidate_name
          set slew [get_property $pin slew_max]
          if {$slew < $best_slew && [eco_driver_worst_slew $cell $net] <= 304.0} {
            set best_master $candidate_name
            set best_slew $slew
          }
          if {$slew <= $target} {
            break
          }
        }
        if {[get_property $cell ref_name] ne $best_master} {
          replace_cell $cell $best_master
        }
        if {$best_master ne $master} {
          incr changed
        }
      }
      set to $best_master
      if {$best_slew > $target} {
        lassign [$iterm getAvgXY] - x y
        set buffer_name eco_partition_[incr buffers]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] -buffer_name $buffer_name \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set best_slew [get_property $pin slew_max]
        set to "$best_master + $buffer_name"
      }
      puts $out_report [format "%-28s %-22s %-22s %-22s %9.1f %9.1f %9.1f" $name [get_full_name $cell] \
        $master $to $slack $before $best_slew]
    }
  }
  close $out_report
  return [list $changed $buffers]
}
