# ============================================================================
# final.tcl
# Final stage: database, netlist and parasitics
# ============================================================================

source flow/lib/stage.tcl
read_corners

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
read_db $out/5_3_eco.odb
read_built_sdc $sdc
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
# Without these the report below timed the routed top with no wires at
# all (+169.8 ps where sign-off read -626 ps).
read_spef -corner slow $out/6_final.spef
read_spef -corner fast $out/6_final.spef
check_constrained
report_corner_timing $out/reports final
report_alloc_loop $out/reports/final_alloc_loop.rpt
report_utilization $out/reports/final_utilization.rpt
