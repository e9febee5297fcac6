# ============================================================================
# bank_power_ir.tcl
# Gives every slice bank 200 mW
# ============================================================================

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.2
  }
}
