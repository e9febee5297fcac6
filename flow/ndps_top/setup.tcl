# ============================================================================
# setup.tcl
# Settings of the top level
# ============================================================================

# ------------------------------------------------------------------ design
# The partitions are hardened apart and stay black boxes here. slang still
# parses their RTL, so it is read with the views of the macros inside.
set design_name  ndps_top
set rtl_dir      [env_or RTL_DIR rtl]
set package      [env_or NDPS_PKG $rtl_dir/ndps_pkg.sv]
set rtl_files    [concat $package [lsort [glob -nocomplain \
  $rtl_dir/ndps_sync.sv $rtl_dir/ndps_clock_gate.sv \
  $rtl_dir/ndps_slice.sv $rtl_dir/slice_*.sv \
  $rtl_dir/ndps_search.sv $rtl_dir/search_*.sv \
  $rtl_dir/ndps_top.sv $rtl_dir/top_*.sv]]]
set units        {top_ring top_jobs top_alloc top_xbar top_report top_reset}
set blackboxes   {ndps_slice ndps_search}
set hard_blocks  $blackboxes
set macros       {}
set inner_macros {fakeram_256x128 fakeram_256x64}

# ------------------------------------------------------------------ libraries
# LVT is the base library, SLVT is allowed on at most 28 % of the cells.
set vt_base      L
set vt_list      {L SL}
set slvt_max_pct 28
set lib_setup    [kit_libs SS $vt_list]
set lib_hold     [kit_libs FF $vt_list]
set lef_files    [kit_lefs $vt_list]

# Only the DFFHQN family has a scan twin (SDFH), so every other flop is
# barred. Synthesis also leaves out the scan flops, which the scan swap
# brings in, and the clock gates, which the RTL instantiates.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*
}
set synth_dont_use [concat $dont_use {SDF* ICG*}]

# ------------------------------------------------------------------ synthesis
set clock_period 1041.7
set tie_high     {TIEHIx1_ASAP7_75t_L H}
set tie_low      {TIELOx1_ASAP7_75t_L L}
set min_buffer   {BUFx2_ASAP7_75t_L A Y}

# The top's registers stay one for one with the RTL (none merged, no
# array word widened, no state machine recoded), so that sign-off's RTL
# comparison can pair and prove every one of them.
set synth_keep_registers 1

# ------------------------------------------------------------------ scan
# The search partition's two chains hold about 2,090 flops each, three
# times a slice's, so the top's own flops go on the slice chains and chain 14.
set scan_full_partitions {ndps_search}

# ------------------------------------------------------------------ floorplan
source flow/lib/row.tcl
set die_area     [list 0 0 $row_die_width $row_die_height]
set min_layer    M1
set max_layer    M7
set supply_layer M7

# ------------------------------------------------------------------ run
set threads [env_or THREADS 4]

# ------------------------------------------------------------------ placement
# Wires over 150 um are buffered on placement estimates, so that the
# global route needs no repair of its own.
set repair_max_wire 150

# Run top-4 packed the north strip to 65 % and its global route left the
# tree's nets with detours up to three times their length (the register
# tree's root net ran 50 um south and back), so the placer spreads the
# top's cells by its routing estimate.
set place_routability 1

# ------------------------------------------------------------------ global route
# The top is repaired on routed parasitics in the ECO stage, not here.
# Repair on the global route's estimates routes the die again for each
# change, outside incremental mode too (run top-5 was stopped after 25
# minutes in its first setup pass), and the estimates written as SPEF and
# read back gave another slack (+15.5 ps against -2.5 ps on the slice).
# The tree's root nets keep their non-default rule: without it (run
# top-5) the router detoured the trunk nets to three times their length
# around the north strip, and the global route's estimates read -476 ps;
# with it (top-5n) the route ended with no overflow after 23 passes and
# read -147.2 ps of setup and -122.8 ps of hold.
set grt_iterations 60
set grt_repair     0
set grt_clear_ndr  0

# ------------------------------------------------------------------ ECO
# The first ECO round's route left only M3 wire ends 13 nm from the
# partitions' north edges (top-8), so the second round already keeps M3
# out of a strip along the edge that such a violation touches.
set eco_macro_edge_round 2

# Five port registers stood 62 to 82 ps after the port registers' mean
# clock arrival in sign-off after top-10's first round (bar 52.1 ps): the
# ECO joins such flops to a nearer leaf (flow/lib/eco_port_skew.tcl).
set eco_port_skew 1

# The flat check after top-10's third round read u_slice2's scan_in[0]
# 77.5 ps worse than the top view (278.9 ps of slew into the slice, whose
# view holds its input constraints as scalars) and u_search's scan output
# 6.7 ps worse.  The fourth round sharpens the slew at partition inputs
# within 150 ps of a setup miss to 80 ps, and repairs setup to a margin
# of 12 ps (flow/eco.tcl).
set eco_partition_round        4
set eco_partition_slew         80
set eco_partition_slack        150
set eco_partition_setup_margin 12

# ------------------------------------------------------------------ allocator loop
# The specification keeps 150 ps of the allocator loop's slack for the
# ECO; top-11 read +115.8 ps on its routed loop.  After the last ECO
# round, every LVT cell on a loop path under 155 ps takes its SLVT twin
# (flow/vt_loop.tcl), 5 ps above the specification's figure as the setup
# repairs keep.
set vt_loop_target 155
set vt_loop_passes 4
# Then paths of the whole design under 5 ps, as the ECO stage's setup
# repair keeps.
set vt_setup_margin 5
