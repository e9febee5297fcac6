# ============================================================================
# vt_loop.tcl
# Threshold swap on the routed top for the allocator loop's margin
# ============================================================================
#
# The specification keeps 150 ps of the allocator loop's slack for the
# ECO, and routing left the loop at +115.8 ps (top-11).  Its paths run
# over up to 260 um between the engines' pointer registers, so placement
# had no more to give on the routed database.  Every LVT or RVT cell on a
# loop path under the level's vt_loop_target takes its SLVT twin, which
# has the same footprint and pins: no cell moves and no wire changes.
# The paths are found again after each pass, up to vt_loop_passes times.
# Then every path of the design under vt_setup_margin is swapped in the
# same way: on the ECO revision, the second repair round's routed wires
# left one mask-register path 2.2 ps short (eco-13s), which no further
# route then needs.  The stage stops if hold at the fast corner falls
# below zero.

source flow/lib/stage.tcl
read_corners

set input  [env_or VT_INPUT 5_6_eco]
set output [env_or VT_OUTPUT 5_7_vt]
read_db $out/$input.odb
read_built_sdc $sdc
read_spef -corner slow $out/$input.spef
read_spef -corner fast $out/$input.spef
# the port budgets' reference register is chosen on the wires (final.tcl)
read_built_sdc $sdc

set target [expr {[info exists vt_loop_target] ? $vt_loop_target : 150}]
set passes [expr {[info exists vt_loop_passes] ? $vt_loop_passes : 4}]

set pointers {}
foreach cell [all_registers -cells] {
  if {[string match *u_alloc.g_engine* [get_full_name $cell]]} {
    lappend pointers $cell
  }
}
if {![llength $pointers]} {
  utl::error FLW 154 "no allocator pointer register in $design"
}

proc loop_slack {} {
  global pointers
  return [get_property [find_timing_paths -from $pointers -to $pointers -path_delay max -corner slow] slack]
}
proc slacks {} {
  return [format "allocator loop %.1f ps, setup %.1f ps, hold %.1f ps" [loop_slack] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
utl::info FLW 155 "before the swap: [slacks]"
set report [open $out/reports/vt_loop.rpt w]
puts $report "# cells of allocator loop paths under $target ps, then of paths under the setup margin, swapped to SLVT ($input to $output)"
puts $report "# pass  cell  from  to"
set swapped [dict create]
proc swap_paths {paths pass} {
  upvar swapped swapped report report
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      set master [$db_inst getMaster]
      if {[$master isBlock] || [dict exists $swapped [$db_inst getName]]} {
        continue
      }
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] - stem]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${stem}SL]
      if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        continue
      }
      replace_cell [get_full_name $inst] ${stem}SL
      dict set swapped [$db_inst getName] 1
      puts $report "$pass  [$db_inst getName]  [$master getName]  ${stem}SL"
      incr count
    }
  }
  return $count
}

# allocator loop
for {set pass 1} {$pass <= $passes} {incr pass} {
  set paths [find_timing_paths -from $pointers -to $pointers -path_delay max -corner slow \
    -group_path_count 1000 -endpoint_path_count 4 -slack_max $target]
  if {![llength $paths]} {
    break
  }
  set count [swap_paths $paths loop$pass]
  utl::info FLW 156 "loop pass $pass: [llength $paths] loop paths under $target ps, $count cells swapped; [slacks]"
  if {!$count} {
    break
  }
}

# every path under the setup margin
set margin [expr {[info exists vt_setup_margin] ? $vt_setup_margin : 5}]
for {set pass 1} {$pass <= $passes} {incr pass} {
  set paths [find_timing_paths -path_delay max -corner slow \
    -group_path_count 1000 -endpoint_path_count 4 -slack_max $margin]
  if {![llength $paths]} {
    break
  }
  set count [swap_paths $paths setup$pass]
  utl::info FLW 160 "setup pass $pass: [llength $paths] paths under $margin ps, $count cells swapped; [slacks]"
  if {!$count} {
    break
  }
}
close $report

set loop [loop_slack]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
utl::info FLW 157 [format "%d cells swapped to SLVT; allocator loop %.1f ps (target %s ps), hold %.1f ps (%.1f before)" \
  [dict size $swapped] $loop $target $hold $hold_before]
if {$loop < $target} {
  utl::warn FLW 158 [format "allocator loop %.1f ps, short of the %s ps target" $loop $target]
}
if {$hold < 0} {
  utl::error FLW 159 [format "hold %.1f ps after the swap" $hold]
}
write_db $out/$output.odb
