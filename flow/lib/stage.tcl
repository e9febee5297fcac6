# ============================================================================
# stage.tcl
# Common start of the clock, route and final stages
# ============================================================================

set design $::env(DESIGN)
set build  $::env(BUILD)
set out    [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build/$design"}]
set sdc    constraints/$design/func.sdc
file mkdir $out/reports

source flow/lib/common.tcl
source flow/$design/setup.tcl
source flow/lib/floorplan_lib.tcl
source flow/lib/place_lib.tcl
source flow/lib/route_lib.tcl
set_thread_count $threads

# ---------------------------------------------------------------- settings
# A level may take a smaller hold margin before routing (level_hold_margin),
# since the ECO stage repairs hold again on the extracted wires.
set hold_margin  [expr {[info exists level_hold_margin] ? $level_hold_margin : 15}]
set fill_cells   {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set clock_layers M4-$max_layer
