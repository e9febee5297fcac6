# ============================================================================
# floorplan.tcl
# Antenna slice floorplan: banks, pins and supply grid
# ============================================================================

# ---------------------------------------------------------------- die and core
lassign $die_area - - die_width die_height

# One row of margin at the south and two at the north keep the rails and
# the M5 straps off the edge pins.  Rows come in whole sites, so the core
# also ends a few nm short of the east edge.
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0.27 $die_width [expr {$die_height - 0.45}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer

set core [ord::get_db_core]
set core_east  [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]

# ---------------------------------------------------------------- banks
# Two columns flush with the south edge of the core.  The bank pins are on
# the west edge of the macro, so the west column is mirrored to turn them
# to the logic.  The origin sits on the 48 nm M4 pitch so that every bank
# pin lands on a track.
lassign [master_size fakeram_256x128] bank_width bank_height
set banks [instances_of fakeram_256x128]
if {[llength $banks] != 4} {
  utl::error FLW 10 "expected 4 fakeram_256x128 banks, found [llength $banks]"
}

# The upper bank stands 0.48 um (10 M4 pitches) above the lower one, so
# that the router can reach the lowest pins of the upper bank without
# running along the lower bank's obstruction.
set west_x 0.0
set east_x [expr {$core_east - $bank_width}]
set south_y [expr {0.048 * ceil($core_south / 0.048)}]
set bank_gap 0.48
foreach bank $banks column {west west east east} tier {0 1 0 1} {
  set y [expr {$south_y + $tier * ($bank_height + $bank_gap)}]
  if {$column eq "west"} {
    place_fixed $bank $west_x $y MY
  } else {
    place_fixed $bank $east_x $y R0
  }
}

set strip_west [expr {$west_x + $bank_width}]
set strip_east $east_x
set port_bottom [expr {$south_y + 2 * $bank_height + $bank_gap}]

# ---------------------------------------------------------------- rows and taps
rows_and_taps 1.08 0.54

# ---------------------------------------------------------------- pins
# read, coarse and status ports above the east column
set_io_pin_constraint -region right:[expr {$port_bottom + 0.5}]-[expr {$core_north - 0.5}] \
  -pin_names [port_names rd_req_valid* rd_req_addr* rd_req_code* rd_data* \
                coarse_sel* coarse_delay* status_*]

# FFT stream into the south end of the logic strip
set_io_pin_constraint -region bottom:[expr {$strip_west + 1.0}]-[expr {$strip_east - 1.0}] \
  -pin_names [port_names fft_*]

# clock at the middle of the north edge, controls and configuration beside it
set strip_middle [expr {($strip_west + $strip_east) / 2}]
set clock_x [expr {0.012 + 0.048 * round(($strip_middle - 0.012) / 0.048)}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $die_height] \
  -pin_size {0.024 0.240} -force_to_die_boundary
set_io_pin_constraint -region top:[expr {$strip_west + 1.0}]-[expr {$strip_east - 1.0}] \
  -pin_names [port_names core_rst_n test_mode scan_en scan_in* scan_out* cfg_*]

# Pins on the north and south edges keep clear of the M5 supply straps,
# which the grid below lays from the core's edge.  A pin under a strap
# pair left its wire no way into the core but a bend into the strap (the
# M5 short of VDD to fft_i[4] and the M5 spacing errors beside it).
set strap_excludes [strap_pin_excludes $die_width {bottom top}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks \
  -corner_avoidance 0.5 {*}$strap_excludes

# ---------------------------------------------------------------- supply grid
partition_grid fakeram_256x128
