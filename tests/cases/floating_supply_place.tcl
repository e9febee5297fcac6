# ============================================================================
# floating_supply_place.tcl
# Takes one flop off its supply after global placement
# ============================================================================

set flop [lindex [instances_of SDFH*] 0]
[$flop findITerm VDD] disconnect
