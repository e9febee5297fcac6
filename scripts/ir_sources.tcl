# ============================================================================
# ir_sources.tcl
# Partition feed points from the top's supply grid
# ============================================================================

source flow/lib/common.tcl
source flow/ndps_top/setup.tcl
source scripts/checks_lib.tcl
file mkdir $checks_out/ir
open_report $checks_out/ir/sources.rpt

set database [stage_file ndps_top odb]
require_files $database
read_db $database
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# ---------------------------------------------------------------- feed points
# A partition takes its supply where the top's M6 straps land on its M5
# pins, so every M5 to M6 via on a copy's supply pin is a source for that
# copy's own analysis, turned into the partition's coordinates.  Vias on
# the top's own straps over a copy feed nothing inside it.
proc pin_rects {master net} {
  set rects {}
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    return {}
  }
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne "NULL" && [[$geometry getTechLayer] getName] eq "M5"} {
        lappend rects [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      }
    }
  }
  return $rects
}

proc on_pin {rects x y} {
  foreach rect $rects {
    lassign $rect llx lly urx ury
    if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
      return 1
    }
  }
  return 0
}

set copies {}
foreach {name master width orient} $row_partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "sources $name" "no instance $name in $database"
    continue
  }
  set box [$inst getBBox]
  set left   [$box xMin]
  set bottom [$box yMin]
  set right  [$box xMax]
  set top    [$box yMax]
  set mirror_x [expr {[$inst getOrient] in {MY R180}}]
  set mirror_y [expr {[$inst getOrient] in {MX R180}}]
  foreach net {VDD VSS} {
    set pins [pin_rects [$inst getMaster] $net]
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} {
          continue
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
          continue
        }
        set x [expr {$mirror_x ? $right - $x : $x - $left}]
        set y [expr {$mirror_y ? $top - $y : $y - $bottom}]
        if {![on_pin $pins $x $y]} {
          continue
        }
        lappend points [format "%.3f,%.3f" [um $x] [um $y]]
      }
    }
    set points [lsort -unique $points]
    dict set copies $master $name $net $points
    judge {[llength $points] > 0} "sources $name $net" "[llength $points] M5 to M6 vias on its pins"
  }
}

# ---------------------------------------------------------------- one set a master
# Every copy of a master must be fed at the same points, since one
# analysis of the partition stands for all of them.
dict for {master names} $copies {
  set first [lindex [dict keys $names] 0]
  foreach net {VDD VSS} {
    set points [dict get $names $first $net]
    set same 1
    dict for {name nets} $names {
      if {[dict get $nets $net] ne $points} {
        set same 0
        note "$name is fed at other $net points than $first"
      }
    }
    judge {$same} "sources $master $net" "[dict size $names] copies fed at the same [llength $points] points"
    set out [open $checks_out/ir/sources_${master}_$net.txt w]
    puts $out [join $points "\n"]
    close $out
  }
}
finish
