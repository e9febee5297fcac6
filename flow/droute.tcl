# ============================================================================
# droute.tcl
# Detailed route stage: routing and fill
# ============================================================================

source flow/lib/stage.tcl
read_corners

read_db $out/5_1_grt.odb
read_built_sdc $sdc
timing_setup
set_routing_layers -signal M2-$max_layer -clock $clock_layers

# The slice's route went from 9 violations at the 16th iteration to 7 at
# the 60th, an hour later, so the router stops at the 10th and what is
# left goes to the ECO stage.
# A level's setup may stop it sooner (droute_iterations).
set iterations [expr {[info exists droute_iterations] ? $droute_iterations : 10}]
detailed_route -droute_end_iter $iterations -or_seed 1 -verbose 1 \
  -output_drc $out/reports/route_drc.rpt
check_antennas -report_file $out/reports/route_antenna.rpt
write_db $out/5_2_route_unfilled.odb

# Each flavour's rows need their own fillers, since repair swaps a few
# cells to SLVT.
filler_placement [concat $fill_cells {FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}]
check_placement -verbose
global_connect
write_db $out/5_2_route.odb
