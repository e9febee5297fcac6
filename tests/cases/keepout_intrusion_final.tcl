# ============================================================================
# keepout_intrusion_final.tcl
# Buffer, signal wire and supply strap in the keep-out
# ============================================================================

# The search partition holds the keep-out in its own coordinates.
set box [expr {$level eq "ndps_top" ? $keepout_box : [keepout_in u_search]}]
lassign [dbu_box $box] llx lly urx ury
set x [expr {($llx + $urx) / 2}]
set y [expr {($lly + $ury) / 2}]
set tech [ord::get_db_tech]

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] keepout_buffer]
$buffer setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
$buffer setPlacementStatus PLACED

set net [odb::dbNet_create $block keepout_net]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint [expr {$llx - 1000}] $y
$encoder addPoint [expr {$urx + 1000}] $y
$encoder end

set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [$tech findLayer M3] [expr {$x - 60}] [expr {$lly - 1000}] \
  [expr {$x + 60}] [expr {$ury + 1000}] STRIPE
