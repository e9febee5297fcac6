# ============================================================================
# eco_edge.tcl
# Route stage on the routed top for wires at a partition's pin edge
# ============================================================================
#
# The partitions' north pins are on M5, at the edge of their abstracts,
# whose lower layers are obstructed up to the edge.  A net that enters
# such a pin through a via stack beside the edge leaves an M3 or M4 wire
# end a few nm from the obstruction.  The ECO rounds keep one layer out
# of a strip along the edge at a time (eco.tcl): with M3 kept out the
# router came down on M4, with M4 kept out on M3 (top-13, rounds 2 to 4).
# This stage reads the last round's router report, and for every
# violation against a macro's edge that holds pins on its layer or a
# higher one it
# keeps every layer from M3 up to the layer under the pins out of a
# strip 0.1 um wide along the whole edge, so that the nets enter their
# pins on the pins' own layer.  It frees the wires of the nets that the
# report names, routes them, and removes the strips.  No cell changes,
# so the timing of the stage before stands apart from the rerouted wires,
# which the final stage extracts and times.  A report without such a
# violation leaves the database as it is.

source flow/lib/stage.tcl

set input  [env_or EDGE_INPUT 5_7_vt]
set output [env_or EDGE_OUTPUT 5_8_edge]
set last   [env_or EDGE_LAST_DRC eco4_drc.rpt]
read_db $out/$input.odb
set_routing_layers -signal M2-$max_layer -clock $clock_layers
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set eco_iterations [expr {[info exists droute_iterations] ? $droute_iterations : 10}]

if {![file readable $out/reports/$last]} {
  utl::error FLW 171 "no router report $out/reports/$last"
}

# the routing layers by their order, M1 first
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}

# The macro's edge nearest a box, in the design's frame, and the pin
# layers along that edge, found in the master's frame.
proc nearest_edge {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  set edges [list \
    [list [expr {abs($y0 - [$box yMax])}] north] \
    [list [expr {abs($y1 - [$box yMin])}] south] \
    [list [expr {abs($x1 - [$box xMin])}] west] \
    [list [expr {abs($x0 - [$box xMax])}] east]]
  return [lindex [lsort -integer -index 0 $edges] 0 1]
}
proc edge_pin_layers {inst side} {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    utl::error FLW 170 "macro [$inst getName] has orientation $orient, for which no edge is mapped"
  }
  if {$orient in {MY R180} && $side in {west east}} {
    set side [dict get {west east east west} $side]
  }
  if {$orient in {MX R180} && $side in {north south}} {
    set side [dict get {north south south north} $side]
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set found {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} {
          continue
        }
        switch $side {
          north { set hit [expr {[$box yMax] >= $height}] }
          south { set hit [expr {[$box yMin] <= 0}] }
          west  { set hit [expr {[$box xMin] <= 0}] }
          east  { set hit [expr {[$box xMax] >= $width}] }
        }
        set name [[$box getTechLayer] getName]
        if {$hit && $name ni $found} {
          lappend found $name
        }
      }
    }
  }
  return $found
}

# ---------------------------------------------------------------- report
set violations 0
set nets [dict create]
set edges [dict create]
set report [open $out/reports/$last]
while {[gets $report line] >= 0} {
  if {![regexp {srcs:(.*)} $line - sources]} {
    continue
  }
  incr violations
  # words as written: a list parse would drop the escapes of bracketed names
  set sources [regexp -all -inline {\S+} $sources]
  if {[gets $report box_line] < 0 ||
      ![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $box_line - x0 y0 x1 y1 layer]} {
    utl::error FLW 172 "unparsed line in $last after '$line': '$box_line'"
  }
  set macro ""
  foreach source $sources {
    if {[regexp {^inst:(.+)$} $source - name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set macro $inst
      }
    }
  }
  set named {}
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source - name]} {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend named $net
      }
    }
  }
  if {$macro eq ""} {
    # a short with the last round's strip, removed after its route
    continue
  }
  lassign [lmap v [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $v}] vx0 vy0 vx1 vy1
  set side [nearest_edge $macro $vx0 $vy0 $vx1 $vy1]
  set pin_layers [edge_pin_layers $macro $side]
  set index [lsearch -exact $layers $layer]
  # the pin layers at or above the violation's layer (a via's enclosure
  # on the pin layer itself is met too)
  set above [lmap name $pin_layers {expr {[lsearch -exact $layers $name] >= $index ? $name : [continue]}}]
  if {![llength $above]} {
    utl::error FLW 173 "violation on $layer at the $side edge of [$macro getName], which has no pin on or above it there"
  }
  dict set edges [list [$macro getName] $side] $above
  foreach net $named {
    dict set nets [$net getName] $net
  }
}
close $report

if {![dict size $edges]} {
  utl::info FLW 174 "$violations violations in $last, none against a pin edge: database unchanged"
  write_db $out/$output.odb
  exit
}

# ---------------------------------------------------------------- strips
set grow [ord::microns_to_dbu 0.1]
set strips {}
dict for {key above} $edges {
  lassign $key name side
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set mx0 [$box xMin]; set my0 [$box yMin]; set mx1 [$box xMax]; set my1 [$box yMax]
  switch $side {
    north { set strip [list $mx0 $my1 $mx1 [expr {$my1 + $grow}]] }
    south { set strip [list $mx0 [expr {$my0 - $grow}] $mx1 $my0] }
    west  { set strip [list [expr {$mx0 - $grow}] $my0 $mx0 $my1] }
    east  { set strip [list $mx1 $my0 [expr {$mx1 + $grow}] $my1] }
  }
  # every layer from M3 up to the lowest pin layer above the violations
  set top [lindex [lsort -command {apply {{a b} {
    expr {[lsearch -exact $::layers $a] - [lsearch -exact $::layers $b]}}}} $above] 0]
  set kept {}
  for {set i [lsearch -exact $layers M3]} {$i < [lsearch -exact $layers $top]} {incr i} {
    set layer [$tech findLayer [lindex $layers $i]]
    lappend strips [odb::dbObstruction_create $block $layer {*}$strip]
    lappend kept [lindex $layers $i]
  }
  utl::info FLW 175 "routing obstructions on [join $kept {, }], 0.1 um along the $side edge of $name, whose pins there are on [join $above {, }]"
}

# ---------------------------------------------------------------- route
remove_fillers
global_route -start_incremental
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 176 "[dict size $nets] nets rerouted, $violations router violations read"
global_route -end_incremental -congestion_report_file $out/reports/edge_congestion.rpt
detailed_route -droute_end_iter $eco_iterations -or_seed 2 -verbose 1 \
  -output_drc $out/reports/edge_drc.rpt

# The strips guided this route alone (see eco.tcl).
foreach obstruction $strips {
  odb::dbObstruction_destroy $obstruction
}
utl::info FLW 99 "[llength $strips] routing obstructions beside macros removed after the route"

filler_placement [concat $fill_cells {FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}]
check_placement -verbose
global_connect

write_db $out/$output.odb
