# ============================================================================
# slvt_share_final.tcl
# Swaps every third LVT cell for its SLVT twin
# ============================================================================

set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [incr count] % 3 == 0} {
    $inst swapMaster $twin
  }
}
