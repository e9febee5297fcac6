# ============================================================================
# setup.tcl
# Settings of the antenna slice
# ============================================================================

# ------------------------------------------------------------------ design
set design_name ndps_slice
set rtl_dir     [env_or RTL_DIR rtl]
set package     [env_or NDPS_PKG $rtl_dir/ndps_pkg.sv]
set rtl_files   [concat $package [lsort [glob -nocomplain \
  $rtl_dir/ndps_sync.sv $rtl_dir/ndps_clock_gate.sv \
  $rtl_dir/ndps_slice.sv $rtl_dir/slice_*.sv]]]
set units       {slice_input slice_despread slice_bank slice_coarse slice_readport slice_control}
set blackboxes  {}
set macros      {fakeram_256x128}

# ------------------------------------------------------------------ libraries
# LVT is the base library, SLVT is allowed on at most 28 % of the cells.
set vt_base      L
set vt_list      {L SL}
set slvt_max_pct 28
set lib_setup    [concat [kit_libs SS $vt_list] [macro_libs $macros]]
set lib_hold     [concat [kit_libs FF $vt_list] [macro_libs $macros]]
set lef_files    [concat [kit_lefs $vt_list] [macro_lefs $macros]]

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

# ------------------------------------------------------------------ floorplan
source flow/lib/row.tcl
set die_area        [list 0 0 $slice_width $row_height]
set utilization_pct 52
set min_layer       M1
set max_layer       M5
set supply_layer    M5

# ------------------------------------------------------------------ ECO
# The router stopped with DRT-1231 at a scan enable pin of the routed slice
# whether or not a cell had changed, so the ECO stage routes it again in
# full from the global route's guides.
set eco_full_reroute 1

# ------------------------------------------------------------------ run
set threads [env_or THREADS 4]
