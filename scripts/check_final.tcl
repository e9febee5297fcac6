# ============================================================================
# check_final.tcl
# Final layout of one level against the floorplan targets
# ============================================================================

set level $::env(CHECK_LEVEL)
source flow/lib/common.tcl
source flow/$level/setup.tcl
source flow/lib/place_lib.tcl
source scripts/checks_lib.tcl
set_thread_count $threads
open_report $checks_out/final_$level.rpt

set database [stage_file $level odb]
set sdc      constraints/$level/func.sdc
set libs     $lib_setup
if {[info exists hard_blocks]} {
  foreach block $hard_blocks {
    lappend libs $build/$block/${block}_slow.lib
  }
}
set inputs [list $database $sdc {*}$libs]
if {$stage eq "6_final"} {
  lappend inputs [stage_file $level spef]
}
require_files {*}$inputs
note "$level, $database, parasitics [parasitics_source]"

foreach lib $libs {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu_box {box} {
  return [lmap value $box {ord::microns_to_dbu $value}]
}

proc overlaps {llx lly urx ury box} {
  lassign $box bllx blly burx bury
  return [expr {$llx < $burx && $bllx < $urx && $lly < $bury && $blly < $ury}]
}

# A test case breaks the design here on purpose.
if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne ""} {
  note "patched with $::env(CHECK_PATCH)"
  source $::env(CHECK_PATCH)
}

# ---------------------------------------------------------------- cell classes
# Fill and decaps (spacers) count in neither the utilization nor the Vt
# share.  Antenna diodes take sites, so they count in the utilization,
# but as physical cells they stay out of the Vt share.
set tap_types {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set area [dict create logic 0.0 diode 0.0 tap 0.0 fill 0.0 macro 0.0]
set cells      0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set class macro
  } elseif {$type in $tap_types} {
    set class tap
  } elseif {$type eq "CORE_SPACER"} {
    set class fill
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set class diode
  } else {
    set class logic
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
  dict set area $class [expr {[dict get $area $class] + [cell_area $inst]}]
}

# ---------------------------------------------------------------- utilization
# The specification gives the target without a tolerance, so any excess
# fails.
if {[info exists utilization_pct]} {
  set blocked 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set blocked [expr {$blocked + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set free [expr {[box_area [$block getCoreArea]] - [dict get $area macro] - $blocked}]
  set used [expr {[dict get $area logic] + [dict get $area diode] + [dict get $area tap]}]
  set utilization [expr {100.0 * $used / $free}]
  judge {$utilization <= $utilization_pct} utilization [format \
    "%.2f %% against %.0f %% (%.0f um2 of cells, diodes and taps in %.0f um2, %.0f um2 of fill left out)" \
    $utilization $utilization_pct $used $free [dict get $area fill]]
}

# ---------------------------------------------------------------- SLVT share
set share [expr {$cells ? 100.0 * $slvt_cells / $cells : 100.0}]
judge {$cells > 0 && $share <= $slvt_max_pct} "SLVT share" [format \
  "%.2f %% against %d %% (%d of %d standard cells)" $share $slvt_max_pct $slvt_cells $cells]

# ---------------------------------------------------------------- channels
# Every gap between neighbouring partitions and between the row and each
# die edge is a top channel.  The widest strip north and south of the row
# is measured.
if {$level eq "ndps_top"} {
  set die [$block getDieArea]
  set boxes {}
  foreach {name master width orient} $row_partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "channel $name" "no instance $name"
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  if {![llength $boxes]} {
    finish
  }
  set boxes [lsort -real -index 1 $boxes]
  set west  [um [$die xMin]]
  set east  [um [$die xMax]]
  set south [um [$die yMin]]
  set north [um [$die yMax]]
  set gaps [list [list "west edge to [lindex $boxes 0 0]" [expr {[lindex $boxes 0 1] - $west}]]]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set previous [lindex $boxes [expr {$i - 1}]]
    set current  [lindex $boxes $i]
    lappend gaps [list "[lindex $previous 0] to [lindex $current 0]" \
      [expr {[lindex $current 1] - [lindex $previous 3]}]]
  }
  lappend gaps [list "[lindex $boxes end 0] to east edge" [expr {$east - [lindex $boxes end 3]}]]
  set row_south [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set row_north [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 4}]]
  lappend gaps [list "south edge to row" [expr {$row_south - $south}]]
  lappend gaps [list "row to north edge" [expr {$north - $row_north}]]
  foreach gap $gaps {
    lassign $gap where width
    judge {$width >= -1e-6 && $width <= $row_channel + 1e-6} "channel" \
      [format "%-24s %7.3f um (at most %.0f um)" $where $width $row_channel]
  }
}

# ---------------------------------------------------------------- keep-out
set keepout_layers {M1 M2 M3 M4}

proc low_layer {layer} {
  return [expr {$layer ne "NULL" && [$layer getName] in $::keepout_layers}]
}

proc via_is_low {via} {
  return [expr {[low_layer [$via getBottomLayer]] || [low_layer [$via getTopLayer]]}]
}

# Instances, special wires and routed wires on M1 to M4 that enter the
# box, given in database units.  skip names instances that hold the box.
proc keepout_intruders {block box skip} {
  lassign $box llx lly urx ury
  set found [dict create instances {} special 0 signal 0]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  foreach inst [$block getInsts] {
    if {[$inst getName] in $skip || ![$inst isPlaced]} {
      continue
    }
    set b [$inst getBBox]
    if {[overlaps [$b xMin] [$b yMin] [$b xMax] [$b yMax] $box]} {
      dict lappend found instances [$inst getName]
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![overlaps [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $box]} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set low [via_is_low $via]
        } else {
          set low [low_layer [$sbox getTechLayer]]
        }
        if {$low} {
          dict incr found special
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {![overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $box]} {
          continue
        }
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set low [via_is_low $via]
        } else {
          set low [low_layer [$shape getTechLayer]]
        }
        if {$low} {
          dict incr found signal
        }
      }
    }
  }
  return $found
}

# Rectangles {llx lly urx ury} in um cover a box, slab by slab in y
proc covers {rects box} {
  lassign $box llx lly urx ury
  set ys [list $lly $ury]
  set clipped {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {max($x0, $llx)}]
    set y0 [expr {max($y0, $lly)}]
    set x1 [expr {min($x1, $urx)}]
    set y1 [expr {min($y1, $ury)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend ys $y0 $y1
    }
  }
  set ys [lsort -real -unique $ys]
  for {set i 1} {$i < [llength $ys]} {incr i} {
    set bottom [lindex $ys [expr {$i - 1}]]
    set top    [lindex $ys $i]
    if {$top - $bottom < 1e-6} {
      continue
    }
    set reach $llx
    foreach rect [lsort -real -index 0 $clipped] {
      lassign $rect x0 y0 x1 y1
      if {$y0 > $bottom + 1e-6 || $y1 < $top - 1e-6} {
        continue
      }
      if {$x0 > $reach + 1e-6} {
        break
      }
      set reach [expr {max($reach, $x1)}]
    }
    if {$reach < $urx - 1e-6} {
      return 0
    }
  }
  return 1
}

# A master's box in the block, in um, after the instance's orientation
proc placed_box {inst x0 y0 x1 y1} {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set width  [um [$master getWidth]]
  set height [um [$master getHeight]]
  if {[$inst getOrient] in {MY R180}} {
    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
  }
  if {[$inst getOrient] in {MX R180}} {
    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
  }
  set left [um [$box xMin]]
  set bottom [um [$box yMin]]
  return [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]]
}

proc report_intruders {found where} {
  set instances [dict get $found instances]
  judge {[llength $instances] == 0} "keep-out cells" \
    [string trim "[llength $instances] instances in the keep-out $where [lrange $instances 0 4]"]
  judge {[dict get $found special] == 0} "keep-out special wires" \
    "[dict get $found special] M1 to M4 supply shapes and vias in the keep-out $where"
  judge {[dict get $found signal] == 0} "keep-out signal wires" \
    "[dict get $found signal] M1 to M4 routed shapes and vias in the keep-out $where"
}

if {$level eq "ndps_search"} {
  set box [keepout_in u_search]
  report_intruders [keepout_intruders $block [dbu_box $box] {}] "{$box} of the partition"

  set blockages [lmap blockage [$block getBlockages] {
    set b [$blockage getBBox]
    list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]
  }]
  judge {[covers $blockages $box]} "keep-out blockage" "placement blockage over {$box}"
  foreach layer $keepout_layers {
    set rects {}
    foreach obstruction [$block getObstructions] {
      set b [$obstruction getBBox]
      if {[[$b getTechLayer] getName] eq $layer} {
        lappend rects [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
      }
    }
    judge {[covers $rects $box]} "keep-out obstruction" "$layer routing obstruction over {$box}"
  }
}

if {$level eq "ndps_top"} {
  set box $keepout_box
  set holder [$block findInst u_search]
  report_intruders [keepout_intruders $block [dbu_box $box] {u_search}] "{$box} of the die"

  if {$holder eq "NULL"} {
    fail "keep-out holder" "no instance u_search"
  } else {
    # The partition drew its keep-out at the place that row.tcl gives it.
    # The instance as placed must put that box back on the die's.
    lassign [keepout_in u_search] x0 y0 x1 y1
    set placed [placed_box $holder $x0 $y0 $x1 $y1]
    set error [tcl::mathfunc::max {*}[lmap a $placed b $box {expr {abs($a - $b)}}]]
    judge {$error < 0.001} "keep-out holder" \
      [format "u_search puts its keep-out {%s} at {%s}, %.3f um off" [keepout_in u_search] \
        [lmap value $placed {format %.3f $value}] $error]

    set master [$holder getMaster]
    set pins 0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {![low_layer [$geometry getTechLayer]]} {
            continue
          }
          set b [placed_box $holder [um [$geometry xMin]] [um [$geometry yMin]] \
                   [um [$geometry xMax]] [um [$geometry yMax]]]
          if {[overlaps {*}$b $box]} {
            incr pins
          }
        }
      }
    }
    judge {$pins == 0} "keep-out abstract pins" "$pins M1 to M4 pin shapes of u_search in the keep-out"
    foreach layer $keepout_layers {
      set rects {}
      foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] ne "NULL" && [[$obstruction getTechLayer] getName] eq $layer} {
          lappend rects [placed_box $holder [um [$obstruction xMin]] [um [$obstruction yMin]] \
                           [um [$obstruction xMax]] [um [$obstruction yMax]]]
        }
      }
      judge {[covers $rects $box]} "keep-out abstract" "u_search obstructs $layer over the keep-out"
    }
  }
}

# ---------------------------------------------------------------- clock slew
# The limit is the SDC's max transition on clock paths if it sets one.
# Otherwise each pin has the smallest max_transition of its cell's Liberty
# file, and a file without one, such as a partition's timing view, takes
# the kit's.
set sdc_limit ""
foreach mode {func shift} {
  set stream [open constraints/$level/$mode.sdc]
  set text [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
      continue
    }
    foreach token [split $line] {
      if {[string is double -strict $token]} {
        if {$sdc_limit eq "" || $token < $sdc_limit} {
          set sdc_limit $token
        }
        break
      }
    }
  }
}

# smallest max_transition of a Liberty file, in ps
proc liberty_limit {file} {
  set stream [open $file rb]
  set text [read $stream]
  close $stream
  if {[string match *.gz $file]} {
    set text [zlib gunzip $text]
  }
  set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
  set limit ""
  foreach {- value} [regexp -all -inline {max_transition\s*:\s*([0-9.eE+-]+)} $text] {
    set value [expr {$value * $scale}]
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  return $limit
}

set kit_limit ""
foreach lib [kit_libs SS $vt_list] {
  set value [liberty_limit $lib]
  if {$value ne "" && ($kit_limit eq "" || $value < $kit_limit)} {
    set kit_limit $value
  }
}

if {[tree_built]} {
  set ::clock_tree_built 1
}
read_sdc $sdc
timing_setup
if {$stage eq "6_final"} {
  read_spef [stage_file $level spef]
} else {
  estimate_parasitics -placement
}
if {[tree_built]} {
  set_propagated_clock [all_clocks]
} else {
  note "no clock tree before 4_cts, so the clock nets are unbuffered"
}
sta::worst_slack_cmd max

set limits {}
set worst ""
set clock_pins 0
foreach inst [get_cells *] {
  set pins [get_pins -of_objects $inst]
  set pins [lmap pin $pins {expr {[llength [get_property $pin clocks]] ? $pin : [continue]}}]
  if {![llength $pins]} {
    continue
  }
  if {$sdc_limit ne ""} {
    set limit $sdc_limit
    set source "set_max_transition -clock_path"
  } else {
    set file [get_property [get_property [get_property $inst liberty_cell] library] filename]
    if {![dict exists $limits $file]} {
      dict set limits $file [liberty_limit $file]
    }
    set limit [dict get $limits $file]
    set source "Liberty max_transition of [file tail $file]"
    if {$limit eq ""} {
      set limit $kit_limit
      set source "kit Liberty max_transition, none in [file tail $file]"
    }
  }
  foreach pin $pins {
    incr clock_pins
    set slew [get_property $pin slew_max]
    if {$worst eq "" || $limit - $slew < [lindex $worst 0]} {
      set worst [list [expr {$limit - $slew}] $slew $limit [get_full_name $pin] $source]
    }
  }
}
if {$worst eq "" || [lindex $worst 2] eq ""} {
  fail "clock slew" "no clock-network pin or no limit found"
} else {
  lassign $worst margin slew limit pin source
  judge {$margin >= 0} "clock slew" [format \
    "%.1f ps at %s against %.1f ps (%s), %d clock-network pins, slow corner, func mode" \
    $slew $pin $limit $source $clock_pins]
}

finish
