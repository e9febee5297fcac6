# ============================================================================
# floorplan.tcl
# Search partition floorplan: profiles, keep-out, pins and supply grid
# ============================================================================

# ---------------------------------------------------------------- die and core
lassign $die_area - - die_width die_height

# one row of margin at the south and two at the north, as in the slice
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0.27 $die_width [expr {$die_height - 0.45}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer

set core [ord::get_db_core]
set core_east  [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]

# ---------------------------------------------------------------- keep-out
# The monitor's keep-out lies wholly inside the partition, 8.3 um from its
# east edge, closed to cells and to M1 to M4.  It is taken from the die
# through the partition's placed origin, so that it stays on the die's box
# after the row is put on track.
set keepout [keepout_in u_search]
set keepout_guard [add_keepout_on_grid $keepout {M1 M2 M3 M4} 0.1]
cut_rows_at $keepout_guard

# ---------------------------------------------------------------- profiles
# Both profile macros stand on the south edge of the core, one against each
# side edge, pins turned to the logic between them.  The origin sits on the
# M4 pitch.
lassign [master_size fakeram_256x64] profile_width profile_height
set profiles [instances_of fakeram_256x64]
if {[llength $profiles] != 2} {
  utl::error FLW 11 "expected 2 fakeram_256x64 profiles, found [llength $profiles]"
}
set south_y [expr {0.048 * ceil($core_south / 0.048)}]
place_fixed [lindex $profiles 0] 0.0 $south_y MY
place_fixed [lindex $profiles 1] [expr {$core_east - $profile_width}] $south_y R0

# ---------------------------------------------------------------- rows and taps
rows_and_taps 1.08 0.54

# ---------------------------------------------------------------- pins
# engines 0 to 3 on the west edge and 4 to 7 on the east edge, north of the
# keep-out
set engine_low  [expr {[lindex $keepout 3] + 1.0}]
set engine_high [expr {$core_north - 0.5}]
for {set engine 0} {$engine < 8} {incr engine} {
  set edge [expr {$engine < 4 ? "left" : "right"}]
  set ports [list est_valid\[$engine\] est_first\[$engine\] est_last\[$engine\]]
  for {set bit [expr {32 * $engine}]} {$bit < 32 * $engine + 32} {incr bit} {
    lappend ports est_data\[$bit\]
  }
  dict lappend engine_pins $edge {*}$ports
}
set_io_pin_constraint -region left:$engine_low-$engine_high -pin_names [dict get $engine_pins left]
set_io_pin_constraint -region right:$engine_low-$engine_high -pin_names [dict get $engine_pins right]

# jobs, results, configuration and controls on the north edge, clock in
# the middle
set clock_x [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $die_height] \
  -pin_size {0.024 0.240} -force_to_die_boundary
set_io_pin_constraint -region top:1.0-[expr {$die_width - 1.0}] \
  -pin_names [port_names job_* result_* cfg_* core_rst_n test_mode scan_en scan_in* scan_out*]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks \
  -corner_avoidance 0.5

# ---------------------------------------------------------------- supply grid
partition_grid fakeram_256x64

# ---------------------------------------------------------------- M5 over the keep-out
# The keep-out closes M1 to M4 and leaves M5 free, so the router took M5
# tracks over it and dropped to M4 at its west edge: close-1's route kept
# four V4 landings there (two inside the M4 obstruction, two within its
# spacing) through every ECO round that was tried (search-2 to search-6).
# The partition's own nets therefore keep off M5 over the keep-out as
# well: an M5 obstruction covers the M4 obstruction grown by
# keepout_m5_margin um, in the gaps between the supply straps, which stay
# outside it by M5's minimum spacing.  Cells reach no wire there, so only
# nets passing over the keep-out lose their way; they pass west or east
# of it.  The obstruction stays in the database and draws no shape.
proc keepout_m5_obstruction {guard margin_um} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M5]
  set spacing [$layer getSpacing]
  set margin [ord::microns_to_dbu $margin_um]
  lassign [lmap v $guard {ord::microns_to_dbu $v}] llx lly urx ury
  set x0 [expr {$llx - $margin}]
  set y0 [expr {$lly - $margin}]
  set x1 [expr {$urx + $margin}]
  set y1 [expr {$ury + $margin}]
  # x spans of the supply straps on M5 across the box, grown by the spacing
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} {
          continue
        }
        if {[$sbox xMax] <= $x0 || [$sbox xMin] >= $x1 || [$sbox yMax] <= $y0 || [$sbox yMin] >= $y1} {
          continue
        }
        if {[$sbox yMin] > $y0 || [$sbox yMax] < $y1} {
          utl::error FLW 166 "M5 supply wire at x [ord::dbu_to_microns [$sbox xMin]] um ends over the keep-out"
        }
        lappend spans [list [expr {[$sbox xMin] - $spacing}] [expr {[$sbox xMax] + $spacing}]]
      }
    }
  }
  set count 0
  set x $x0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span s0 s1
    if {$s0 > $x} {
      odb::dbObstruction_create $block $layer $x $y0 [expr {min($s0, $x1)}] $y1
      incr count
    }
    set x [expr {max($x, $s1)}]
  }
  if {$x < $x1} {
    odb::dbObstruction_create $block $layer $x $y0 $x1 $y1
    incr count
  }
  utl::info FLW 167 [format "M5 obstruction over (%.3f, %.3f) - (%.3f, %.3f) um in %d pieces between %d supply straps" \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
    $count [llength $spans]]
}
keepout_m5_obstruction $keepout_guard $keepout_m5_margin
