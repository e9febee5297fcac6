# ============================================================================
# floorplan.tcl
# Top floorplan: partition row, pins and die straps
# ============================================================================

# ---------------------------------------------------------------- die and core
lassign $die_area - - die_width die_height

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0.27 $die_width [expr {$die_height - 0.45}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer

# ---------------------------------------------------------------- partitions
# One row west to east with 12 um channels.  Slices 2 and 3 are mirrored so
# that every read port faces the search partition.  row_places puts each
# copy on the top's tracks.
set places [row_places]
foreach {name master width orient} $row_partitions {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 12 "expected $name as a $master"
  }
  if {abs([lindex [master_size $master] 0] - $width) > 1e-3} {
    utl::error FLW 13 "the $master view is [lindex [master_size $master] 0] um wide, the row wants $width"
  }
  lassign [dict get $places $name] x y orient
  place_fixed $inst $x $y $orient
}
set slices [instances_of ndps_slice]

# The monitor's keep-out lies inside the search partition, whose abstract
# carries its blockage, so the top adds none.

# ---------------------------------------------------------------- rows and taps
rows_and_taps 0.54 0.54

# ---------------------------------------------------------------- pins
# FFT inputs under their slices, antenna 0 at the west
foreach antenna {0 1 2 3} slice $slices {
  set box [$slice getBBox]
  set west [expr {[ord::dbu_to_microns [$box xMin]] + 1.0}]
  set east [expr {[ord::dbu_to_microns [$box xMax]] - 1.0}]
  set_io_pin_constraint -region bottom:$west-$east -pin_names [port_names fft${antenna}_*]
}

# core clock and reset at the centre, report west of them.  The ring and
# its clock and reset stand over slices 2 and 3: the ring domain's 300 ps
# hold uncertainty puts about eight delay cells on every ring register
# input, and over the search partition these crowded the strip where the
# job table, report and allocator meet (routing record, section 3).
set centre [expr {$die_width / 2}]
set_io_pin_constraint -region top:[expr {$centre - 4}]-[expr {$centre + 4}] \
  -pin_names [port_names core_clk core_rst_n]
set_io_pin_constraint -region top:[expr {$centre - 60}]-[expr {$centre - 6}] \
  -pin_names [port_names report_*]
set slice2_box [[[ord::get_db_block] findInst u_slice2] getBBox]
set ring_west [expr {[ord::dbu_to_microns [$slice2_box xMin]] + 6}]
set_io_pin_constraint -region top:$ring_west-[expr {$die_width - 36}] \
  -pin_names [port_names ring_clk ring_rst_n ring_in_* ring_out_*]

# test controls and scan inputs at the north-west corner, outputs at the
# north-east corner
set_io_pin_constraint -region top:1-30 -pin_names [port_names scan_en test_mode scan_in*]
set_io_pin_constraint -region top:[expr {$die_width - 30}]-[expr {$die_width - 1}] \
  -pin_names [port_names scan_out*]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 0.5

# ---------------------------------------------------------------- supply grid
# Rails and M5 straps feed the top's own cells in the channels and strips.
# M6 and M7 strap the whole die and take the partitions' M5 pins through a
# macro grid.  Vias between M6 and M7 are spread to 78 nm, as V6 spacing
# needs 45 nm between cuts.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.976 -offset 1.488
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.800 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name partitions -macro -cells {ndps_slice ndps_search} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen
