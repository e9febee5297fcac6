# ============================================================================
# eco_keepout.tcl
# ECO step: cell and wire margin around a keep-out
# ============================================================================
# The search partition's keep-out is a hard placement blockage with routing
# obstructions of the same box on M1 to M4.  Cells abut its edges, and the
# router left wire ends and vias on the edge itself, 2 to 28 nm inside it
# (close-1, and again after an M4 strip along one edge in search-3), where
# sign-off reads shorts and spacings with the obstruction.  The step moves
# every cell out of a band of eco_keepout_margin um around the keep-out
# (every other cell held), and blocks M1 to M4 in that band for this
# round's route, so that no pin and no wire has to meet the edge.  The
# band's placement blockages go after the legalization and its
# obstructions after the route (eco_keepout_release), so the band is
# filled and nothing of it stays in the views.

proc eco_keepout_boxes {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    # the keep-out carries routing obstructions on the lower layers as well
    foreach obstruction [$block getObstructions] {
      set obox [$obstruction getBBox]
      if {[$obox getTechLayer] ne "NULL" && abs([$obox xMin] - [lindex $key 0]) < 50 &&
          abs([$obox xMax] - [lindex $key 2]) < 50} {
        lappend boxes $key
        break
      }
    }
  }
  return [lsort -unique $boxes]
}

proc eco_keepout_margin {margin_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin [ord::microns_to_dbu $margin_um]
  set keepouts [eco_keepout_boxes]
  if {![llength $keepouts]} {
    utl::error FLW 140 "no keep-out (hard placement blockage with routing obstructions) found"
  }
  set ::eco_keepout_blockages {}
  set ::eco_keepout_obstructions {}
  set bands {}
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    # four strips around the box
    lappend bands [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] $x0 [expr {$y1 + $margin}]] \
                  [list $x1 [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
                  [list $x0 [expr {$y0 - $margin}] $x1 $y0] \
                  [list $x0 $y1 $x1 [expr {$y1 + $margin}]]
  }

  # cells in the band
  set movers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set ibox [$inst getBBox]
    foreach band $bands {
      lassign $band bx0 by0 bx1 by1
      if {[$ibox xMax] > $bx0 && [$ibox xMin] < $bx1 && [$ibox yMax] > $by0 && [$ibox yMin] < $by1} {
        lappend movers $inst
        break
      }
    }
  }
  foreach band $bands {
    lappend ::eco_keepout_blockages [odb::dbBlockage_create $block {*}$band]
  }

  # only the band's cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $movers && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The end caps and taps at the rows' ends stay in the band (they are
  # fixed and have no signal pin), so the band's blockages go before the
  # check, which would count those cells as off their rows.
  foreach blockage $::eco_keepout_blockages {
    odb::dbBlockage_destroy $blockage
  }
  check_placement -verbose

  # lower layers blocked in the band for this round's route
  foreach band $bands {
    foreach name {M1 M2 M3 M4} {
      lappend ::eco_keepout_obstructions [odb::dbObstruction_create $block [$tech findLayer $name] {*}$band]
    }
  }

  # nets with a wire or via on M1 to M4 in or beside the band are freed
  set reach [ord::microns_to_dbu 0.3]
  set lower {M1 M2 M3 M4}
  set nets {}
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set near 0
    $walker begin [$net getWire]
    while {!$near && [$walker getNextPath $path]} {
      while {!$near && [$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layer [expr {$via eq "NULL" ? "M1" : [[$via getBottomLayer] getName]}]
        } else {
          set layer [[$path_shape cget -layer] getName]
        }
        if {$layer ni $lower} {
          continue
        }
        foreach band $bands {
          lassign $band bx0 by0 bx1 by1
          if {[$shape xMax] > $bx0 - $reach && [$shape xMin] < $bx1 + $reach &&
              [$shape yMax] > $by0 - $reach && [$shape yMin] < $by1 + $reach} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      lappend nets [$net getName]
    }
  }
  utl::info FLW 141 [format "keep-out margin %.2f um: %d cells moved out of the band, %d nets near it freed" \
    $margin_um [llength $movers] [llength $nets]]
  return $nets
}

proc eco_keepout_release {} {
  foreach obstruction $::eco_keepout_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  utl::info FLW 142 "[llength $::eco_keepout_obstructions] band obstructions removed after the route"
}
