# ============================================================================
# wide_channel_final.tcl
# Moves the search partition 1.5 um east
# ============================================================================

set search [$block findInst u_search]
lassign [$search getLocation] x y
$search setPlacementStatus PLACED
$search setLocation [expr {$x + [ord::microns_to_dbu 1.5]}] $y
$search setPlacementStatus FIRM
