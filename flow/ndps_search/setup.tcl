# ============================================================================
# setup.tcl
# Settings of the search partition
# ============================================================================

# ------------------------------------------------------------------ design
set design_name ndps_search
set rtl_dir     [env_or RTL_DIR rtl]
set package     [env_or NDPS_PKG $rtl_dir/ndps_pkg.sv]
set rtl_files   [concat $package [lsort [glob -nocomplain \
  $rtl_dir/ndps_sync.sv $rtl_dir/ndps_clock_gate.sv \
  $rtl_dir/ndps_search.sv $rtl_dir/search_*.sv]]]
set units       {search_engine search_profile search_firstpath search_result}
set blackboxes  {}
set macros      {fakeram_256x64}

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
set die_area        [list 0 0 $search_width $row_height]
set utilization_pct 54
set min_layer       M1
set max_layer       M5
set supply_layer    M5

# ------------------------------------------------------------------ repair
# At a 15 ps hold margin the tree stage put 1,136 hold buffers in, 256 of
# the endpoints at the engines' input registers, and left the partition at
# 55.7 % against its 54 % target.  The margin before routing is 5 ps, the
# ECO stage repairs hold again on the extracted wires, and cells that setup
# repair sized up beyond need give their area back.
set level_hold_margin 5
set recover_area      1

# The ECO routes incrementally (no eco_full_reroute): with every wire
# freed ahead of it, the incremental global route had the whole partition
# to route and stopped with GRT-0232.  A pin that the detailed router then
# finds without access is handled in flow/eco.tcl.

# M5 is closed to the partition's nets over the keep-out and a margin of
# 0.3 um around its M1 to M4 obstruction (floorplan.tcl): a V4 landing then
# stands at least 0.3 um from that obstruction.  Four ECO rounds aimed at
# the landings that close-1 left there (an M4 strip, a band clear of cells,
# a V4 obstruction) moved them along the edge without removing them.
set keepout_m5_margin 0.3

# ------------------------------------------------------------------ final
# The flat check on top-11 read -4.3 ps at SS from this scan output's last
# register through its port buffer (a BUFx2 into 16.2 fF of the top's
# wire) to the top's scan_out[12] port; the top's own three buffers on
# the path were SLVT already.  The final stage gives both cells their SLVT
# twin, which leaves every wire as it is: on close-1's first round with
# the top's 16.2 fF at the pin, the path to scan_out[0] read 35.4 ps less
# at SS, and the register's shortest path inside the partition kept 41.1
# ps of hold at FF.  The port is named rather than the two cells, since
# the chain's last register follows the placement.
set final_vt_swap {scan_out[0]}

# ------------------------------------------------------------------ run
set threads [env_or THREADS 4]
