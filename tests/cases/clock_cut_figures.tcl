# ============================================================================
# clock_cut_figures.tcl
# Cuts the core_clk port from its clock tree
# ============================================================================

[[ord::get_db_block] findBTerm core_clk] disconnect
