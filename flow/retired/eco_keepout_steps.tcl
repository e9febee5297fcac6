# ============================================================================
# eco_keepout_steps.tcl
# Retired ECO steps aimed at the search partition's keep-out
# ============================================================================
# These steps were part of flow/eco.tcl and are kept here as they ran.
# Neither the make flow nor CI sources this file or eco_keepout.tcl beside
# it: the search partition now closes M5 over its keep-out in the
# floorplan (keepout_m5_obstruction), and its layout needs none of them.
# To run one again, check out the commit named and run its ECO stage.
#
#   keep-out margin (eco_keepout_margin, eco_keepout_round; eco_keepout.tcl)
#     commits d40cc5e and 5c0d2f0, run search-4
#   pins freed ahead of the route (eco_free_pins)
#     commit ed9b855, run search-3
#   V4 kept out beside the keep-out (eco_keepout_via_round)
#     commit e56bcef, run search-6
#
# The blocks below are excerpts of eco.tcl in its order, and read the
# variables of the stage around them.

# ---------------------------------------------------------------- keep-out margin
# In the round that the level's eco_keepout_round names, cells leave a band
# of eco_keepout_margin um around the keep-out, and the band is kept clear
# of M1 to M4 for the route (eco_keepout.tcl).
set keepout_nets {}
set keepout_done 0
if {[info exists eco_keepout_margin] && [info exists eco_keepout_round] && $eco_round == $eco_keepout_round} {
  source flow/lib/eco_keepout.tcl
  set keepout_nets [eco_keepout_margin $eco_keepout_margin]
  set keepout_done 1
}


# The search partition's four violations at its keep-out are the M4
# landings of V4 cuts from M5 tracks that cross the keep-out's west edge
# (x = 47.484, 47.580 and 47.676 um, where the M1 to M4 obstruction
# starts at 47.547 um): M5 is free over the keep-out, so the router drops
# from it to M4 at the edge itself, and the landing lies within spacing
# of the obstruction or inside it.  In the round that the level's
# eco_keepout_via_round names, V4 is therefore blocked over each M4
# obstruction of the block grown by eco_keepout_via_margin um, for this
# round's route only, and the wires of every net with a V4 cut there are
# freed.  Run search-6 took close-1's first round through a second round
# with a margin of 0.15 um: the 4 nets were freed, and the route ended at
# 23 violations along the same edge, 8 of them V4 cuts that the router
# set inside the V4 obstruction where it found no other landing, so no
# level sets eco_keepout_via_round.
if {[info exists eco_keepout_via_round] && $eco_round == $eco_keepout_via_round} {
  set grow [ord::microns_to_dbu $eco_keepout_via_margin]
  set cut_layer [[ord::get_db_tech] findLayer V4]
  if {$cut_layer eq "NULL"} {
    utl::error FLW 161 "no cut layer V4 in the technology"
  }
  set via_boxes {}
  foreach obstruction [$block getObstructions] {
    if {[lsearch -exact $macro_blockages $obstruction] >= 0} {
      continue
    }
    set obox [$obstruction getBBox]
    if {[[$obox getTechLayer] getName] ne "M4"} {
      continue
    }
    set box [list [expr {[$obox xMin] - $grow}] [expr {[$obox yMin] - $grow}] \
                  [expr {[$obox xMax] + $grow}] [expr {[$obox yMax] + $grow}]]
    lappend via_boxes $box
  }
  if {![llength $via_boxes]} {
    utl::error FLW 162 "eco_keepout_via_round is set, but the block has no M4 obstruction"
  }
  foreach box $via_boxes {
    lassign $box bx0 by0 bx1 by1
    lappend macro_blockages [odb::dbObstruction_create $block $cut_layer $bx0 $by0 $bx1 $by1]
    utl::info FLW 163 [format "V4 obstruction over (%.3f, %.3f) - (%.3f, %.3f) um" \
      [ord::dbu_to_microns $bx0] [ord::dbu_to_microns $by0] [ord::dbu_to_microns $bx1] [ord::dbu_to_microns $by1]]
  }
  # nets with a V4 cut in a blocked area
  set via_nets 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    $decoder begin $wire
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op != $odb::dbWireDecoder_TECH_VIA && $op != $odb::dbWireDecoder_VIA} {
        continue
      }
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {[[$via getBottomLayer] getName] ne "M4" || [[$via getTopLayer] getName] ne "M5"} {
        continue
      }
      lassign [$decoder getPoint] px py
      foreach box $via_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$px >= $bx0 && $px <= $bx1 && $py >= $by0 && $py <= $by1} {
          set hit 1
          break
        }
      }
    }
    if {$hit && ![dict exists $reroute [$net getName]]} {
      dict set reroute [$net getName] $net
      incr via_nets
    }
  }
  utl::info FLW 164 "$via_nets nets with a V4 cut beside the keep-out freed"
}


# A level may name pins that stopped an earlier route so (eco_free_pins):
# their neighbourhoods are freed before the first try.
if {[info exists eco_free_pins]} {
  foreach pin $eco_free_pins {
    set freed [free_around_pin $pin 1.5]
    utl::info FLW 136 "wires of $freed nets around $pin freed ahead of the route"
  }
}

# after the route
if {$keepout_done} {
  eco_keepout_release
}
