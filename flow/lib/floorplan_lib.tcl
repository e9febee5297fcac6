# ============================================================================
# floorplan_lib.tcl
# Procedures shared by the floorplans of every level
# ============================================================================

# ---------------------------------------------------------------- queries

proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1 "master $name is not loaded"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc port_names {args} {
  set names {}
  foreach pattern $args {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      utl::error FLW 2 "no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_name $port]
    }
  }
  return [lsort -unique -dictionary $names]
}

# ---------------------------------------------------------------- macros

# Places a macro with its lower left corner at x y (um) and fixes it.
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- keep-out

# A hard placement blockage plus obstructions on the given routing layers.
proc add_keepout {box layers} {
  set block [ord::get_db_block]
  lassign [lmap v $box {ord::microns_to_dbu $v}] llx lly urx ury
  odb::dbBlockage_create $block $llx $lly $urx $ury
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer $llx $lly $urx $ury
  }
}

# The keep-out's routing obstructions stand a guard outside its box, each
# edge half-way between two tracks: x edges between M3 tracks, y edges
# between the tracks of M2 (M1 to M3) or of M4.  Edges off the grid left
# part-blocked tracks, on which the router put wires into the obstruction
# and against its edges.  Returns the largest obstruction box.
proc mid_track {layer_name axis value outward} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set best ""
  foreach low [lrange $tracks 0 end-1] high [lrange $tracks 1 end] {
    set mid [expr {($low + $high) / 2}]
    if {$outward < 0 && $mid <= $value} {
      set best $mid
    } elseif {$outward > 0 && $mid >= $value} {
      return $mid
    }
  }
  if {$best eq ""} {
    utl::error FLW 12 "no $layer_name track beside $value"
  }
  return $best
}

proc add_keepout_on_grid {box layers guard} {
  set block [ord::get_db_block]
  lassign [lmap v $box {ord::microns_to_dbu $v}] llx lly urx ury
  set guard [ord::microns_to_dbu $guard]
  set outer [list $llx $lly $urx $ury]
  foreach name $layers {
    set across [expr {$name eq "M4" ? "M4" : "M2"}]
    set x0 [mid_track M3 x [expr {$llx - $guard}] -1]
    set x1 [mid_track M3 x [expr {$urx + $guard}] 1]
    set y0 [mid_track $across y [expr {$lly - $guard}] -1]
    set y1 [mid_track $across y [expr {$ury + $guard}] 1]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $x0 $y0 $x1 $y1
    set outer [list [expr {min([lindex $outer 0], $x0)}] [expr {min([lindex $outer 1], $y0)}] \
                    [expr {max([lindex $outer 2], $x1)}] [expr {max([lindex $outer 3], $y1)}]]
  }
  lassign $outer x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  return [lmap v $outer {ord::dbu_to_microns $v}]
}

# ---------------------------------------------------------------- rows and taps

# Rows are split around a keep-out, so that it gets no rail, tap or via.
# The placer honours the blockage, but the grid and the tap inserter follow
# the rows.  One more row goes at the south and north, whose shared rail
# would lose its vias to the M3 and M4 obstructions.
proc cut_rows_at {box} {
  set block [ord::get_db_block]
  set margin [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [lmap v $box {ord::microns_to_dbu $v}] llx lly urx ury
  set lly [expr {$lly - $margin}]
  set ury [expr {$ury + $margin}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMax] <= $lly || [$rbox yMin] >= $ury || [$rbox xMax] <= $llx || [$rbox xMin] >= $urx} {
      continue
    }
    set site   [$row getSite]
    set width  [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set y      [$rbox yMin]
    set west   [$rbox xMin]
    set east   [$rbox xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($llx - $west) / $width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $west $y $orient HORIZONTAL $west_sites $width
    }
    set east_start [expr {$west + (($urx - $west + $width - 1) / $width) * $width}]
    set east_sites [expr {($east - $east_start) / $width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $width
    }
  }
}

# ASAP7 needs a tap within 30 um along both wells, so taps stand 25 um apart
# in every row.  Rows are cut around macros by the halo.
proc rows_and_taps {halo_x halo_y} {
  set tap TAPCELL_ASAP7_75t_L
  tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $halo_x -halo_width_y $halo_y
}

# ---------------------------------------------------------------- strap pin gaps

# place_pins -exclude arguments that keep edge pins 0.3 um clear of each
# M5 strap pair of partition_grid (VDD then VSS, 0.12 wide, 0.072 apart,
# every 2.976 um from 1.488).
proc strap_pin_excludes {width edges} {
  set excludes {}
  for {set x 1.488} {$x < $width} {set x [expr {$x + 2.976}]} {
    set low  [expr {max(0.0, $x - 0.3)}]
    set high [expr {min($width, $x + 0.312 + 0.3)}]
    foreach edge $edges {
      lappend excludes -exclude [format "%s:%.3f-%.3f" $edge $low $high]
    }
  }
  return $excludes
}

# ---------------------------------------------------------------- partition grid

# M1 and M2 rails, M5 straps brought out as the partition's supply pins, and
# vias down to the banks' M4 supply bars.  Straps sit on M5 tracks
# (0.048 pitch, 0.012 offset).
proc partition_grid {macro_masters} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS

  define_pdn_grid -name core -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.976 \
    -offset 1.488
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  define_pdn_grid -name banks -macro -cells $macro_masters -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid banks -layers {M4 M5}

  pdngen
}

# ---------------------------------------------------------------- checks

# Every macro fixed, inside the core, on the manufacturing grid, with a
# legal orientation and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors 0
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isFixed]} {
      utl::warn FLW 20 "macro $name is not fixed"
      incr errors
    }
    if {$x % $grid || $y % $grid} {
      utl::warn FLW 21 "macro $name is off the manufacturing grid"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 22 "macro $name lies outside the core"
      incr errors
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      utl::warn FLW 23 "macro $name has orientation [$inst getOrient]"
      incr errors
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        utl::warn FLW 24 "macros $name and [$other getName] overlap"
        incr errors
      }
    }
  }
  if {$errors} {
    utl::error FLW 25 "$errors macro placement errors"
  }
  utl::info FLW 26 "[llength $macros] macros legal"
}

# Every supply pin of every instance on a net of its own kind, and each
# supply grid whole.  Until cells are legal, their pins cannot touch the
# rails, so the grid is then checked without them.
proc check_supply {{cells_legal 0}} {
  set errors 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$errors < 20} {
          utl::warn FLW 30 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr errors
      }
    }
  }
  if {$errors} {
    utl::error FLW 31 "$errors supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {$cells_legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  utl::info FLW 32 "every supply pin connected"
}

# ---------------------------------------------------------------- reports

proc report_floorplan {file} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set out [open $file w]
  puts $out [format "%-24s %10.3f x %8.3f um" die \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts $out [format "%-24s %10.3f x %8.3f um" core \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  foreach inst [instances_of *] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    puts $out [format "%-48s %-18s %4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out [format "%-24s %9.3f %9.3f %9.3f %9.3f" "placement blockage" \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  close $out
}
