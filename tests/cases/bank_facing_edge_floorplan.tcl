# ============================================================================
# bank_facing_edge_floorplan.tcl
# Turns the west banks' pins to the die edge
# ============================================================================

# setOrient keeps the origin, so the bank is put back on its own box.
foreach bank [lrange [instances_of fakeram_256x128] 0 1] {
  set x [[$bank getBBox] xMin]
  set y [[$bank getBBox] yMin]
  $bank setPlacementStatus PLACED
  $bank setOrient R0
  $bank setLocation $x $y
  $bank setPlacementStatus FIRM
}
