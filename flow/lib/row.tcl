# ============================================================================
# row.tcl
# Partition row and keep-out of the die
# ============================================================================

# ---------------------------------------------------------------- row
# Partitions west to east, each 180 um tall on y 4, parted by 12 um channels
set row_die_width  392.0
set row_die_height 196.0
set row_south      4.0
set row_height     180.0
set row_channel    12.0
set slice_width    62.0
set search_width   96.0

set row_partitions [list \
  u_slice0 ndps_slice  $slice_width  R0 \
  u_slice1 ndps_slice  $slice_width  R0 \
  u_search ndps_search $search_width R0 \
  u_slice2 ndps_slice  $slice_width  MY \
  u_slice3 ndps_slice  $slice_width  MY]

# ---------------------------------------------------------------- keep-out
# monitor keep-out, 40 x 40 um centred at 55 % of the width on the midline
set keepout_size 40.0
set keepout_box [lmap value [list \
  [expr {0.55 * $row_die_width - $keepout_size / 2}] \
  [expr {$row_die_height / 2 - $keepout_size / 2}] \
  [expr {0.55 * $row_die_width + $keepout_size / 2}] \
  [expr {$row_die_height / 2 + $keepout_size / 2}]] {expr {round($value * 1000) / 1000.0}}]

# ---------------------------------------------------------------- placed row
# Every copy's pins must land on the top's M4 and M5 tracks (48 nm pitch,
# 12 nm offset), so the row rises to y 4.032 and each copy moves west to
# the nearest x that puts its pins on track.  A move never leaves the
# channel to its west wider than 12 um, so the moves add up along the row
# (104 nm for u_slice3).  A mirrored copy's pin at local x p lands at
# x + width - p, which sets its phase on the pitch.  Returns
# {name {x y orient} ...} in um.
proc row_places {} {
  set pitch 48
  set offset 12
  set y [expr {$pitch * int(ceil(round($::row_south * 1000) / double($pitch)))}]
  set nominal 0
  set previous_east ""
  set places {}
  foreach {name master width orient} $::row_partitions {
    set width [expr {round($width * 1000)}]
    set x $nominal
    if {$previous_east ne ""} {
      set x [expr {min($x, $previous_east + round($::row_channel * 1000))}]
    }
    set phase [expr {$orient eq "MY" ? ((2 * $offset - $width) % $pitch + $pitch) % $pitch : 0}]
    set x [expr {$x - (($x - $phase) % $pitch + $pitch) % $pitch}]
    dict set places $name [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient]
    set previous_east [expr {$x + $width}]
    set nominal [expr {$nominal + $width + round($::row_channel * 1000)}]
  }
  return $places
}

# The keep-out in the coordinates of the partition that holds it
proc keepout_in {name} {
  lassign [dict get [row_places] $name] x y
  lassign $::keepout_box llx lly urx ury
  return [lmap value [list [expr {$llx - $x}] [expr {$lly - $y}] [expr {$urx - $x}] [expr {$ury - $y}]] \
    {expr {round($value * 1000) / 1000.0}}]
}
