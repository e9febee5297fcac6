# ============================================================================
# synth_lib.tcl
# Procedures for synthesis and its timing check
# ============================================================================

# ----------------------------------------------------------------- yosys
# Units keep their hierarchy through mapping so that each can be counted.
# slang gives every instance a module of its own, named unit$path.
proc synth_keep_units {units} {
  set modules [tee -q -s result.string select -list-mod *]
  foreach module $modules {
    foreach unit $units {
      if {$module eq $unit || [string match "$unit\$*" $module]} {
        setattr -mod -set keep_hierarchy 1 $module
      }
    }
  }
}

# Arrays are mapped to flops word by word before memory_share can widen
# their words, and every flop is split to single bits and marked keep, since
# wreduce narrows a word of equal bits and opt_merge joins flops with equal
# inputs, (* keep *) on the net notwithstanding.
proc keep_registers {} {
  memory_collect
  memory_map
  techmap -map +/techmap.v t:\$*dff*
  setattr -set keep 1 t:\$_*DFF*_
}

proc dont_use_args {cells} {
  set args {}
  foreach cell $cells {
    lappend args -dont_use $cell
  }
  return $args
}

proc liberty_args {libs} {
  set args {}
  foreach lib $libs {
    lappend args -liberty $lib
  }
  return $args
}

# ----------------------------------------------------------------- opensta
# Netlist timing with ideal clocks and no wires, at the slow corner.
proc report_synth_timing {design_name netlist sdc report_file} {
  foreach lib $::lib_setup {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $design_name

  # A name that matches nothing is only a warning to OpenSTA, so any
  # warning while the SDC is read stops the check.
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  if {[regexp -line {^Warning} $log]} {
    error "warnings while reading $sdc"
  }

  set stream [open $report_file w]
  puts $stream "netlist $netlist"
  puts $stream "sdc     $sdc"
  close $stream

  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $report_file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file
  report_tns -digits 1 >> $report_file
  report_wns -digits 1 >> $report_file
  report_worst_slack -max -digits 1 >> $report_file
  report_worst_slack -min -digits 1 >> $report_file
  check_setup -verbose >> $report_file
}

# Cells of each unit, summed over its instances; cells outside every unit
# count under the level's own name.
proc write_unit_counts {design_name units report_file} {
  set counts [dict create]
  set copies [dict create]
  foreach module [tee -q -s result.string select -list-mod *] {
    set owner $design_name
    foreach unit $units {
      if {$module eq $unit || [string match "$unit\$*" $module]} {
        set owner $unit
      }
    }
    set cells [llength [split [string trim [tee -q -s result.string select -list =$module/c:*]] "\n"]]
    dict incr counts $owner $cells
    dict incr copies $owner
  }

  set stream [open $report_file w]
  puts $stream [format "%-20s %8s %10s %12s" unit copies cells "cells each"]
  set total 0
  foreach owner [concat $units $design_name] {
    if {![dict exists $counts $owner]} {
      puts $stream [format "%-20s %8s %10s %12s" $owner - - -]
      continue
    }
    set cells [dict get $counts $owner]
    set number [dict get $copies $owner]
    incr total $cells
    puts $stream [format "%-20s %8d %10d %12d" $owner $number $cells [expr {$cells / $number}]]
  }
  puts $stream [format "%-20s %8s %10d" total "" $total]
  close $stream
}

# Cell totals from a stat report: all cells, those without buffers and
# ties (sign-off's logic_cells), flops, macros and Vt shares.
proc write_cell_counts {label stat_file report_file} {
  set stream [open $stat_file r]
  set text [read $stream]
  close $stream

  set counts [dict create cells 0 logic 0 buffers 0 ties 0 flops 0 macros 0 slvt 0]
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> number area cell]} {
      continue
    }
    if {$cell in {cells wires ports} || [string match "*wire*" $cell]} {
      continue
    }
    dict incr counts cells $number
    if {[string match BUF* $cell] || [string match HB* $cell]} {
      dict incr counts buffers $number
    } elseif {[string match TIE* $cell]} {
      dict incr counts ties $number
    } else {
      dict incr counts logic $number
    }
    if {[string match DFF* $cell] || [string match SDF* $cell]} {
      dict incr counts flops $number
    }
    if {[string match fakeram* $cell] || [string match ndps_* $cell]} {
      dict incr counts macros $number
    }
    if {[string match *_ASAP7_75t_SL $cell]} {
      dict incr counts slvt $number
    }
  }
  if {[dict get $counts cells] == 0} {
    error "write_cell_counts: no cells read from $stat_file"
  }

  set stream [open $report_file w]
  puts $stream [format "%-24s %8s %8s %8s %6s %6s %6s %6s" \
    level cells logic buffers ties flops macros slvt]
  puts $stream [format "%-24s %8d %8d %8d %6d %6d %6d %6d" $label \
    {*}[lmap key {cells logic buffers ties flops macros slvt} {dict get $counts $key}]]
  close $stream
}

# slang gives a black box the generate variables of its RTL as parameters,
# which the netlist readers of OpenROAD and OpenSTA refuse. A hardened
# partition takes no parameter, so every one is removed from its instances.
proc strip_box_parameters {modules} {
  foreach module $modules {
    set text [tee -q -s result.string dump t:$module]
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
      lappend names $name
    }
    foreach name [lsort -unique $names] {
      setparam -unset $name t:$module
    }
  }
}
