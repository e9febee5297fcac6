# ============================================================================
# ir_drop.tcl
# Static IR drop of one level at the slow corner
# ============================================================================

set level $::env(CHECK_LEVEL)
source flow/lib/common.tcl
source flow/$level/setup.tcl
source flow/lib/place_lib.tcl
source scripts/checks_lib.tcl
set_thread_count $threads
file mkdir $checks_out/ir
open_report $checks_out/ir/ir_$level.rpt

# Vectorless: every net that is not a clock toggles on 20 % of the clock
# cycles, since no workload activity is written by the bench.
set activity   0.2
set share_pct  1.5
set partitions {u_slice0 ndps_slice u_slice1 ndps_slice u_slice2 ndps_slice u_slice3 ndps_slice u_search ndps_search}

# ---------------------------------------------------------------- inputs
set database [stage_file $level odb]
set sdc      constraints/$level/func.sdc
set libs     $lib_setup
set inputs   [list $database $sdc]
if {$stage eq "6_final"} {
  lappend inputs [stage_file $level spef]
}
if {$level eq "ndps_top"} {
  foreach block $hard_blocks {
    lappend libs $build/$block/${block}_slow.lib
    lappend inputs $checks_out/ir/ir_$block.fig
  }
} else {
  lappend inputs $checks_out/ir/sources_${level}_VDD.txt $checks_out/ir/sources_${level}_VSS.txt \
    signoff/$level.limits.toml
}
require_files {*}$inputs {*}$libs
note "$level, $database, parasitics [parasitics_source], activity $activity"

# ---------------------------------------------------------------- supply
# Current is drawn at the slow corner's supply, and the drop is given in
# percent of the kit's nominal supply, which the typical Liberty holds.
proc liberty_value {file pattern} {
  set stream [open $file rb]
  set text [zlib gunzip [read $stream]]
  close $stream
  if {![regexp $pattern $text - value]} {
    error "no match for $pattern in $file"
  }
  return $value
}
set slow_supply [liberty_value [lindex [kit_libs SS L] 0] {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)}]
set nominal     [liberty_value [lindex [kit_libs TT L] 0] {nom_voltage\s*:\s*([0-9.]+)}]
note "supply $slow_supply V at the slow corner, drop in percent of the nominal $nominal V"

# ---------------------------------------------------------------- design
foreach lib $libs {
  read_liberty $lib
}
read_db $database
read_sdc $sdc
timing_setup
if {$stage eq "6_final"} {
  read_spef [stage_file $level spef]
} else {
  estimate_parasitics -placement
}
if {[tree_built]} {
  set_propagated_clock [all_clocks]
}
set_power_activity -global -activity $activity

# A test case changes the power or the grid here on purpose.
proc apply_patch {} {
  if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne ""} {
    note "patched with $::env(CHECK_PATCH)"
    uplevel #0 [list source $::env(CHECK_PATCH)]
  }
}

# ---------------------------------------------------------------- instance power
# The banks draw the specification's macro power, not their Liberty's.  In
# the top every partition copy draws what its own analysis found.
set block [ord::get_db_block]
set fixed {}
if {$level eq "ndps_top"} {
  foreach {name master} $partitions {
    dict set fixed $name [dict get [read_figures $checks_out/ir/ir_$master.fig] power_w]
  }
} else {
  set stream [open signoff/$level.limits.toml]
  set limits [read $stream]
  close $stream
  foreach {- macro milliwatts} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $limits] {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $macro} {
        dict set fixed [$inst getName] [expr {$milliwatts / 1000.0}]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $fixed [$inst getName]]} {
    fail "instance power" "no power figure for [$inst getName] ([[$inst getMaster] getName])"
  }
}
dict for {name power} $fixed {
  set_pdnsim_inst_power -inst $name -power $power
  if {$level eq "ndps_top"} {
    note [format "%-8s draws %.2f mW" $name [expr {1000 * $power}]]
  }
}
utl::redirectStringBegin
report_power
set power_log [utl::redirectStringEnd]
foreach group {Sequential Combinational Clock Macro} {
  if {[regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_log - watts]} {
    note [format "report_power %-14s %8.3f mW" $group [expr {1000 * $watts}]]
  }
}
note [format "%d instances at a fixed power, %.2f mW in all" [dict size $fixed] \
  [expr {1000 * [tcl::mathop::+ 0.0 {*}[dict values $fixed]]}]]
apply_patch

# ---------------------------------------------------------------- sources
# A partition is fed at the vias that the top puts on its M5 pins.  The top
# is fed on its own M7 supply pins, which pdngen draws along the whole of
# each M7 strap, as the chip grid above is not known.
array set source_args {}
if {$level eq "ndps_top"} {
  foreach net {VDD VSS} {
    set shapes 0
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $supply_layer} {
            incr shapes
          }
        }
      }
    }
    judge {$shapes > 0} "sources $net" "$shapes $supply_layer pin shapes of the top, ideal along their length"
  }
} else {
  foreach {net voltage} [list VDD $slow_supply VSS 0.0] {
    set file $checks_out/ir/vsrc_${level}_$net.txt
    set out [open $file w]
    set in [open $checks_out/ir/sources_${level}_$net.txt]
    set count 0
    foreach point [split [string trim [read $in]] "\n"] {
      puts $out "$point,0.1,$voltage"
      incr count
    }
    close $in
    close $out
    set source_args($net) [list -vsrc $file]
    note "sources $net: $count points of 0.1 um where the top's M6 straps land on the M5 pins"
  }
}

# ---------------------------------------------------------------- analysis
# The terminal farthest from its supply, from the voltage file
proc worst_node {file supply} {
  if {![file exists $file]} {
    return "not known, no voltage file"
  }
  set stream [open $file]
  gets $stream
  set worst ""
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    set drop [expr {abs($supply - $voltage)}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $inst $pin $layer $x $y]
    }
  }
  close $stream
  if {$worst eq ""} {
    return "not known, empty voltage file"
  }
  lassign $worst drop inst pin layer x y
  return [format "%s/%s on %s at (%.1f, %.1f) um, %.3f mV" $inst $pin $layer $x $y [expr {1000 * $drop}]]
}

set figures [dict create]
foreach {net voltage} [list VDD $slow_supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  utl::redirectStringBegin
  set voltages $checks_out/ir/voltage_${level}_$net.csv
  file delete $voltages
  set failed [catch {analyze_power_grid -net $net -voltage_file $voltages \
    {*}[expr {[info exists source_args($net)] ? $source_args($net) : {}}]} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    fail "IR drop $net" "analyze_power_grid failed: $message"
    continue
  }
  if {![regexp {Worstcase IR drop\s*:\s*([-0-9.eE+]+)\s*V} $log - drop] ||
      ![regexp {Total power\s*:\s*([-0-9.eE+]+)\s*W} $log - power]} {
    fail "IR drop $net" "no worst drop or total power in the analyze_power_grid report"
    continue
  }
  set percent [expr {100.0 * $drop / $nominal}]
  dict set figures drop_$net $drop
  dict set figures power_w $power
  judge {$percent <= $share_pct} "IR drop $net" [format \
    "%.3f mV, %.3f %% of %.2f V against the level's %.1f %%, %.2f mW drawn" \
    [expr {1000 * $drop}] $percent $nominal $share_pct [expr {1000 * $power}]]
  note "worst $net node [worst_node $voltages $voltage]"
}

# ---------------------------------------------------------------- figures
# ir_sum.tcl adds the levels, and the top draws each partition's power.
if {[dict exists $figures drop_VDD] && [dict exists $figures drop_VSS]} {
  dict set figures nominal_v $nominal
  dict set figures stage $stage
  write_figures $checks_out/ir/ir_$level.fig $figures
} else {
  file delete $checks_out/ir/ir_$level.fig
}
finish
