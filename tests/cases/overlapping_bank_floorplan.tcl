# ============================================================================
# overlapping_bank_floorplan.tcl
# Moves the second bank onto the first
# ============================================================================

set banks [instances_of fakeram_256x128]
lassign [[lindex $banks 0] getLocation] x y
[lindex $banks 1] setPlacementStatus PLACED
[lindex $banks 1] setLocation $x [expr {$y + 1000}]
