# ============================================================================
# blocked_core_final.tcl
# Blocks 20 x 60 um of the slice's logic strip
# ============================================================================

set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2 - [ord::microns_to_dbu 10]}]
set y [expr {[$core yMin] + [ord::microns_to_dbu 60]}]
odb::dbBlockage_create $block $x $y [expr {$x + [ord::microns_to_dbu 20]}] \
  [expr {$y + [ord::microns_to_dbu 60]}]
