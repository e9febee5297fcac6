# ============================================================================
# eco.tcl
# ECO stage on the routed database: repairs and router leftovers
# ============================================================================

source flow/lib/stage.tcl
read_corners

# A later round starts from the round before's database and its own
# extraction, and routes incrementally: round 1 writes 5_3_eco, round 2
# 5_4_eco, round 3 5_5_eco, round 4 5_6_eco.
set eco_round  [env_or ECO_ROUND 1]
set eco_input  [expr {$eco_round == 1 ? "5_2_route" : "5_[expr {$eco_round + 1}]_eco"}]
set eco_output "5_[expr {$eco_round + 2}]_eco"
set eco_prefix [expr {$eco_round == 1 ? "eco" : "eco$eco_round"}]
set eco_last   [expr {$eco_round == 1 ? "route" : ($eco_round == 2 ? "eco" : "eco[expr {$eco_round - 1}]")}]
read_db $out/$eco_input.odb
set_dont_use $dont_use
read_built_sdc $sdc
timing_setup
set_routing_layers -signal M2-$max_layer -clock $clock_layers
set block [ord::get_db_block]
set eco_iterations [expr {[info exists droute_iterations] ? $droute_iterations : 10}]

remove_fillers
# The routed wires reach the timer through the SPEF that a session of its
# own extracted, since extraction drops the router's patches from the
# database it runs on.  A net that the ECO adds has no wire in the
# repairs' view.  A placement estimate under the SPEF gave those nets
# their wires, but the repairs then had to run outside the global
# router's incremental mode (see below), and the whole new global route
# that this needed stopped top-10's detailed route in its fourth pass with
# DRT-0206 (net2900, a net whose wires had stayed, had new guides that
# its wires did not meet).  The level's setting eco_estimate (default 0)
# chooses that form; without it the stage reads the SPEF alone and keeps
# the router's incremental mode, as top-8's first round did.
set eco_estimate [expr {[info exists eco_estimate] ? $eco_estimate : 0}]
if {$eco_estimate} {
  estimate_parasitics -placement
}
read_spef -corner slow $out/$eco_input.spef
read_spef -corner fast $out/$eco_input.spef

# ---------------------------------------------------------------- snapshot
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
# every cell pin's net, so that a round that changed only connections
# (a repair's pin swap) is seen to have changed something
proc connectivity {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [$iterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $pins
}
set connectivity_before [connectivity]
report_check_types -max_slew -max_capacitance -violators > $out/reports/${eco_prefix}_electrical_before.rpt

# With the estimate on, the repairs run outside the global router's
# incremental mode.  In it they take their parasitics from the global
# routes that the router reads back from the guides, and on the routed
# top those failed on the first net that a repair touched (RSZ-0074 on
# place1587/Y, GRT-0703 after the port buffers, trial on top-7's route).
# The nets are then routed globally after the repairs (below).
if {!$eco_estimate} {
  global_route -start_incremental
}

# ---------------------------------------------------------------- port registers
# Port registers far from their mean clock arrival join a nearer leaf
# (level setting eco_port_skew, default 0; see eco_port_skew.tcl).
# The ECO revision keeps the base's clock tree, so its repair round turns
# the step off (ECO_PORT_SKEW=0).
set port_skew_nets {}
set eco_port_skew [env_or ECO_PORT_SKEW [expr {[info exists eco_port_skew] ? $eco_port_skew : 0}]]
if {$eco_port_skew} {
  source flow/lib/eco_port_skew.tcl
  set port_skew_nets [eco_port_skew $out/reports/${eco_prefix}_port_skew.rpt]
  utl::info FLW 139 "[llength $port_skew_nets] clock nets changed for port-register skew"
}

# ---------------------------------------------------------------- repairs
# scan enable and test mode trees against the routed loads
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout 32 [current_design]
# Sign-off read 11 slice pins up to 1.5 ps over the 320 ps slew limit
# after a repair to the limit itself (run close-1), so slews are repaired
# with a 5 % margin.  A level that buffers long wires at placement
# (repair_max_wire) has them buffered here too: top-10's first round left
# 196 um of wire between the port buffer of report_ready and the report
# port's clock gate (-28.0 ps in sign-off), since the port buffer came in
# this stage.
set eco_design_args {-slew_margin 5}
if {[info exists repair_max_wire]} {
  lappend eco_design_args -max_wire_length $repair_max_wire
}
# Drivers of pins over the slew limit are sized up (eco_upsize.tcl):
# after repair_design for what it leaves (top-10's second round left four
# such pins), and with ECO_UPSIZE_FIRST=1 before it as well, so that a
# slew is mended by a larger driver rather than by a new buffer.  The ECO
# revision's repair round takes that form, since every buffer counts
# against its limit of added cells (eco-10r: 17 buffers, most of them on
# base nets that the new gates had lengthened).
source flow/lib/eco_upsize.tcl
if {[env_or ECO_UPSIZE_FIRST 0]} {
  set upsized [eco_upsize_drivers $out/reports/${eco_prefix}_upsize_first.rpt 5]
  utl::info FLW 140 "$upsized drivers sized up for slew ahead of repair_design"
}
repair_design {*}$eco_design_args
set upsized [eco_upsize_drivers $out/reports/${eco_prefix}_upsize.rpt 5]
utl::info FLW 140 "$upsized drivers sized up for slew"

# In the round that the level's eco_partition_round names, the partitions'
# input pins near a setup miss get sharp slews (eco_upsize.tcl), and the
# setup repair keeps eco_partition_setup_margin ps in place of 5 ps, for
# the difference that the flat check reads against the partitions' views
# at their boundaries (up to 6.7 ps at u_search's outputs after top-10's
# third round).
set setup_margin 5
if {[info exists eco_partition_round] && $eco_round == $eco_partition_round} {
  lassign [eco_partition_inputs $out/reports/${eco_prefix}_partition_inputs.rpt \
    $eco_partition_slew $eco_partition_slack] sized buffered
  utl::info FLW 143 "$sized partition input drivers sized up, $buffered buffers beside partition inputs"
  set setup_margin $eco_partition_setup_margin
}

# ports that meet logic directly
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  # buffers, inverters and delay cells count as buffers
  set direct 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  utl::info FLW 92 "buffer at port [$bterm getName]"
  lassign [$bterm getFirstPinLocation] - x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location $location \
      -buffer_name eco_port_[incr port_buffers]
  } else {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    # the buffer drives the port alone, the driver keeps its other loads
    set loads [list [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location $location \
      -load_pins $loads -buffer_name eco_port_[incr port_buffers]
  }
}
utl::info FLW 90 "$port_buffers port buffers inserted"
read_built_sdc $sdc

# setup and hold against the extracted wires
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# ---------------------------------------------------------------- legalize
# Only new and resized cells move.
proc legalize_changed {before} {
  set block [ord::get_db_block]
  set locked {}
  set wanted [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict set wanted $name [$inst getLocation]
      continue
    }
    lassign [dict get $before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  # new cells that the legalizer took far from the place the repair chose
  # (over a partition, where no row is)
  set far 0
  set limit [ord::microns_to_dbu 5.0]
  dict for {name location} $wanted {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $location x y
    lassign [$inst getLocation] nx ny
    if {abs($nx - $x) + abs($ny - $y) > $limit} {
      incr far
    }
  }
  return $far
}
set far [legalize_changed $before]
utl::info FLW 132 "$far new cells legalized more than 5 um from the repair's place"

# Nets of cells that the legalizer moved are estimated again from their
# legal places and repaired once more (top-8's first round: wire5144,
# legalized from over the search partition into the channel beside it,
# drove u_xbar.g_engine[4].west_data[22] 100 um away through 70.8 fF).
set legal_passes [expr {[info exists eco_legal_passes] ? $eco_legal_passes : 2}]
for {set pass 1} {$pass <= $legal_passes && $far > 0} {incr pass} {
  repair_design {*}$eco_design_args
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  set far [legalize_changed $before]
  utl::info FLW 132 "after repair pass $pass: $far new cells legalized more than 5 um from the repair's place"
}
report_check_types -max_slew -max_capacitance -violators > $out/reports/${eco_prefix}_electrical_placed.rpt
utl::info FLW 133 [format "legalized ECO: setup WNS %.1f ps, hold WNS %.1f ps on the SPEF and estimates" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# ---------------------------------------------------------------- wires
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
  }
  if {$changed} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getName]] && ![$net isSpecial]} {
    dict set reroute [$net getName] $net
  }
}
foreach name $port_skew_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set reroute $name $net
  }
}
# nets named in the router's last violation report
set violations 0
set violation_boxes {}
set macro_violations {}
set obstruction_violations {}
set drc_report [env_or ECO_LAST_DRC ${eco_last}_drc.rpt]
if {[file exists $out/reports/$drc_report]} {
  set report [open $out/reports/$drc_report]
  while {[gets $report line] >= 0} {
    if {![regexp {srcs:(.*)} $line - sources]} {
      continue
    }
    incr violations
    # words as written: a list parse would drop the escapes of bracketed names
    set sources [regexp -all -inline {\S+} $sources]
    if {[gets $report box_line] >= 0 && [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $box_line - x0 y0 x1 y1 layer]} {
      lappend violation_boxes [list $x0 $y0 $x1 $y1]
      # a violation against a routing obstruction (the search partition's
      # keep-out)
      if {[lsearch -glob $sources obstruction:*] >= 0} {
        lappend obstruction_violations [list $layer $x0 $y0 $x1 $y1]
      }
      # a violation against a macro's own shapes
      foreach source $sources {
        if {[regexp {^inst:(.+)$} $source - name]} {
          set inst [$block findInst $name]
          if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            lappend macro_violations [list $layer $x0 $y0 $x1 $y1 $name]
          }
        }
      }
    }
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source - name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set reroute $name $net
        }
      }
    }
  }
  close $report
}
# A violation that has outlived an ECO round's route (the slice's close-4
# kept one M3 spacing at an SRAM's edge through both rounds) gets room:
# from the third round, the wires of every signal net on a standard cell
# within 2 um of it are freed as well.  The round that blocks a macro's
# edge (below) frees only the nets that the violations name: on the
# slice's close-6 its fourth round, with the 37 nets around the one
# violation freed as well, still held seven after its eighth pass.
set macro_edge_round [expr {[info exists eco_macro_edge_round] ? $eco_macro_edge_round : 4}]
set neighbours 0
if {$eco_round >= 3 && $eco_round < $macro_edge_round && [llength $violation_boxes]} {
  set margin [ord::microns_to_dbu 2.0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set ibox [$inst getBBox]
    foreach box $violation_boxes {
      lassign [lmap v $box {ord::microns_to_dbu $v}] x0 y0 x1 y1
      if {[$ibox xMax] < $x0 - $margin || [$ibox xMin] > $x1 + $margin ||
          [$ibox yMax] < $y0 - $margin || [$ibox yMin] > $y1 + $margin} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" &&
            ![dict exists $reroute [$net getName]]} {
          dict set reroute [$net getName] $net
          incr neighbours
        }
      }
    }
  }
  utl::info FLW 96 "$neighbours nets near [llength $violation_boxes] violations of the last round freed"
}
# A wire end that the router keeps beside a macro's edge is kept out of
# that edge.  Close-4's M3 spacing at SRAM bank 3 came back after three
# rounds, the third with the 38 nets around it freed; a fourth round that
# blocked M3 only 0.1 um around it moved it 0.47 um west along the same
# edge, where the net drops from a via on the first track above the SRAM
# to a wire end 13 nm from the SRAM's M3 shapes.  The top's first round
# left nine of the same kind at the partitions' north edges.  From the
# round that the level's eco_macro_edge_round names on (default 4), the
# violation's layer is therefore blocked in a strip 0.1 um wide outside
# the whole macro edge that the violation touches.  The strip lies
# between the macro and the first cell row, where no cell pin is; the
# partitions' north pins are on M5.  It guides this round's route only
# and is removed after it, so it draws no shape and stays in no view.
# whether a macro has a pin on the layer along one of its edges
proc macro_edge_has_pin {macro layer_name side} {
  set inst [[ord::get_db_block] findInst $macro]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  # the edge in the master's own frame
  set orient [$inst getOrient]
  if {$orient in {MY R180} && $side in {west east}} {
    set side [dict get {west east east west} $side]
  }
  if {$orient in {MX R180} && $side in {north south}} {
    set side [dict get {north south south north} $side]
  }
  if {$orient ni {R0 MX MY R180}} {
    utl::error FLW 170 "macro $macro has orientation $orient, for which no edge is mapped"
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        switch $side {
          north { set hit [expr {[$box yMax] >= $height}] }
          south { set hit [expr {[$box yMin] <= 0}] }
          west  { set hit [expr {[$box xMin] <= 0}] }
          east  { set hit [expr {[$box xMax] >= $width}] }
        }
        if {$hit} {
          return 1
        }
      }
    }
  }
  return 0
}
# whether a box lies within a distance outside a macro's edge
proc near_macro_edge {x0 y0 x1 y1 distance} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x1 >= [$box xMin] - $distance && $x0 <= [$box xMax] + $distance &&
        $y1 >= [$box yMin] - $distance && $y0 <= [$box yMax] + $distance} {
      return 1
    }
  }
  return 0
}
set macro_blockages {}
if {$eco_round >= $macro_edge_round} {
  set grow [ord::microns_to_dbu 0.1]
  foreach violation $macro_violations {
    lassign $violation layer_name x0 y0 x1 y1 macro
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 98 "violation on layer $layer_name, which the technology lacks"
    }
    lassign [lmap v [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $v}] vx0 vy0 vx1 vy1
    set mbox [[$block findInst $macro] getBBox]
    set mx0 [$mbox xMin]; set my0 [$mbox yMin]; set mx1 [$mbox xMax]; set my1 [$mbox yMax]
    # the macro edge nearest the violation
    set edges [list \
      [list [expr {abs($vy0 - $my1)}] north [list $mx0 $my1 $mx1 [expr {$my1 + $grow}]]] \
      [list [expr {abs($vy1 - $my0)}] south [list $mx0 [expr {$my0 - $grow}] $mx1 $my0]] \
      [list [expr {abs($vx1 - $mx0)}] west  [list [expr {$mx0 - $grow}] $my0 $mx0 $my1]] \
      [list [expr {abs($vx0 - $mx1)}] east  [list $mx1 $my0 [expr {$mx1 + $grow}] $my1]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance side strip
    lassign $strip sx0 sy0 sx1 sy1
    # A strip on a layer that holds the macro's pins along that edge would
    # bar the pins' access (the partitions' north pins are on M5): the
    # violation's nets are then rerouted without it.
    if {[macro_edge_has_pin $macro $layer_name $side]} {
      utl::info FLW 168 "no routing obstruction on $layer_name along the $side edge of $macro, which has pins there, for the violation at ($x0, $y0) - ($x1, $y1)"
      continue
    }
    lappend macro_blockages [odb::dbObstruction_create $block $layer $sx0 $sy0 $sx1 $sy1]
    utl::info FLW 97 "routing obstruction on $layer_name, 0.1 um along the $side edge of $macro, for the violation at ($x0, $y0) - ($x1, $y1)"
  }
  # The same for a wire end at a routing obstruction's edge: the search
  # partition's close-1 kept four M4 wire ends at the keep-out's west edge
  # (two reaching 56 and 152 nm into it, two 40 nm from it) through its
  # first round.  The strip lies outside the obstruction on the
  # violation's layer, along the obstruction's whole edge nearest to it.
  set strips_done {}
  foreach violation $obstruction_violations {
    lassign $violation layer_name x0 y0 x1 y1
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 98 "violation on layer $layer_name, which the technology lacks"
    }
    lassign [lmap v [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $v}] vx0 vy0 vx1 vy1
    set best {}
    foreach obstruction [$block getObstructions] {
      if {[lsearch -exact $macro_blockages $obstruction] >= 0} {
        continue
      }
      set obox [$obstruction getBBox]
      if {[[$obox getTechLayer] getName] ne $layer_name} {
        continue
      }
      set ox0 [$obox xMin]; set oy0 [$obox yMin]; set ox1 [$obox xMax]; set oy1 [$obox yMax]
      # only an obstruction that the violation touches or nearly touches
      if {$vx1 < $ox0 - $grow || $vx0 > $ox1 + $grow || $vy1 < $oy0 - $grow || $vy0 > $oy1 + $grow} {
        continue
      }
      foreach edge [list \
        [list [expr {min(abs($vx0 - $ox0), abs($vx1 - $ox0))}] west  [list [expr {$ox0 - $grow}] $oy0 $ox0 $oy1]] \
        [list [expr {min(abs($vx0 - $ox1), abs($vx1 - $ox1))}] east  [list $ox1 $oy0 [expr {$ox1 + $grow}] $oy1]] \
        [list [expr {min(abs($vy0 - $oy0), abs($vy1 - $oy0))}] south [list $ox0 [expr {$oy0 - $grow}] $ox1 $oy0]] \
        [list [expr {min(abs($vy0 - $oy1), abs($vy1 - $oy1))}] north [list $ox0 $oy1 $ox1 [expr {$oy1 + $grow}]]]] {
        if {![llength $best] || [lindex $edge 0] < [lindex $best 0]} {
          set best $edge
        }
      }
    }
    if {![llength $best]} {
      # The last round's macro-edge strips were removed after its route,
      # so a short with one of them names no obstruction now; its net is
      # freed above.  Any other such violation stops the round.
      if {[near_macro_edge $vx0 $vy0 $vx1 $vy1 $grow]} {
        utl::info FLW 169 "violation at ($x0, $y0) - ($x1, $y1) on $layer_name was against the last round's strip beside a macro, removed after its route"
        continue
      }
      utl::error FLW 130 "no obstruction on $layer_name at the violation ($x0, $y0) - ($x1, $y1) whose sources name one"
    }
    lassign $best distance side strip
    set key [list $layer_name {*}$strip]
    if {[lsearch -exact $strips_done $key] >= 0} {
      continue
    }
    lappend strips_done $key
    lassign $strip sx0 sy0 sx1 sy1
    lappend macro_blockages [odb::dbObstruction_create $block $layer $sx0 $sy0 $sx1 $sy1]
    utl::info FLW 131 "routing obstruction on $layer_name, 0.1 um along the $side edge of the obstruction at ([ord::dbu_to_microns $sx0], [ord::dbu_to_microns $sy0]), for the violation at ($x0, $y0) - ($x1, $y1)"
  }
}

# On the routed slice the router stopped with DRT-1231 even when no cell
# had changed, so a level may route its first round again in full
# (eco_full_reroute) instead of trying the incremental route first.  The
# global router then routes only the nets that the round changed, and
# every signal wire is freed after it, so that the detailed router starts
# from the guides of the level's own global route.  With every wire freed
# ahead of the global route, the global router had the whole level to
# route at once: the slice's first round passed so twice (21,942 nets)
# and then stopped with GRT-0232 on a route whose repairs differed by a
# few cells.
set full_reroute [expr {$eco_round == 1 && [info exists eco_full_reroute] && $eco_full_reroute}]
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 91 "[dict size $reroute] nets rerouted, $violations router violations read"

# A round that changed no cell and no net, after a route that left no
# violation, has nothing to route: the detailed router would still take
# the whole level's pin access and checks again (search-7's fourth round:
# 26 minutes with no net freed, 0 violations before and after).  The
# global router's incremental mode is closed, the detailed route is left
# out, and the round's violation report is written empty, as the route
# would leave it.
set nothing_to_route [expr {!$full_reroute && ![dict size $reroute] && !$violations &&
                              ![llength $macro_blockages] && [connectivity] eq $connectivity_before}]
if {$nothing_to_route} {
  if {!$eco_estimate} {
    global_route -end_incremental -congestion_report_file $out/reports/${eco_prefix}_congestion.rpt
  }
  close [open $out/reports/${eco_prefix}_drc.rpt w]
  utl::info FLW 187 "no cell or net changed and no router violation read: detailed route left out"
}

# With the estimate on, the whole design is routed globally again, so that every net whose wires
# were freed has guides; the detailed router keeps the wires that remain.
# In the global router's incremental mode, started after the edits, the
# nets that the repairs had made got no guide (277 of 1,013 in the trial
# on top-7's route), and a route to no overflow took 30 congestion passes
# there and began to drop the clock nets' non-default rules.  The guides
# matter only for the freed nets, so the route stops after a few passes.
if {$nothing_to_route} {
} elseif {$eco_estimate} {
  set_global_routing_layer_adjustment M2-$max_layer 0.10
  global_route -congestion_iterations 3 -allow_congestion \
    -congestion_report_file $out/reports/${eco_prefix}_congestion.rpt
} else {
  global_route -end_incremental -congestion_report_file $out/reports/${eco_prefix}_congestion.rpt
}
if {$full_reroute} {
  set freed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  utl::info FLW 188 "wires of the other $freed signal nets freed after the global route: the detailed route runs in full from the guides"
}
if {[env_or ECO_TRIAL 0]} {
  # a trial of the repairs and the global route, without the detailed route
  write_db $out/${eco_output}_trial.odb
  exit
}

# A pin that the router finds without access (DRT-1231) stops it, even on
# an unchanged database: the routed wires of its neighbours block every
# access point that the pin had before its own wire went.  The pins are
# read from the router's output; the wires of every net on their cells and
# on the cells within 1.5 um of them are freed, and the route runs again,
# up to three times.  The search partition's second round stopped so twice on one
# scan input (held_carry[9]/SI) and then, with every signal wire freed,
# took over two hours to route the die again.  Without a pin name, or
# after three tries, every signal wire is freed and the route starts
# again from the global route's guides.
proc free_around_pin {pin_name margin_um} {
  set block [ord::get_db_block]
  if {![regexp {^(.*)/([^/]+)$} $pin_name - inst_name term]} {
    return 0
  }
  # the database keeps the escapes of bracketed names, as the log prints them
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::warn FLW 135 "no cell $inst_name for the pin that the router named"
    return 0
  }
  set margin [ord::microns_to_dbu $margin_um]
  set box [$inst getBBox]
  set freed 0
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < [$box xMin] - $margin || [$obox xMin] > [$box xMax] + $margin ||
        [$obox yMax] < [$box yMin] - $margin || [$obox yMin] > [$box yMax] + $margin} {
      continue
    }
    if {[[$other getMaster] isBlock]} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" &&
          [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  return $freed
}
set tries 0
set seen_pins {}
while {!$nothing_to_route} {
  # The router's messages are read from its own output, held in a string
  # while it runs: the stage's log file did not yet hold the DRT-1231
  # line when the route had stopped (both partitions in the first run
  # from an empty build, which then freed every wire and routed the
  # whole level again).
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter $eco_iterations -or_seed 2 -verbose 1 \
                       -output_drc $out/reports/${eco_prefix}_drc.rpt} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![string match *DRT-1231* $message] || $tries >= 4} {
    error "ECO route failed: $message"
  }
  incr tries
  set pins {}
  foreach {- name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
    if {$name ni $pins && $name ni $seen_pins} {
      lappend pins $name
    }
  }
  if {[llength $pins] && $tries <= 3} {
    set freed 0
    foreach pin $pins {
      lappend seen_pins $pin
      incr freed [free_around_pin $pin 1.5]
    }
    utl::warn FLW 94 "detailed route stopped ($message) at [join $pins {, }]; wires of $freed nets on their cells and the cells within 1.5 um freed"
    continue
  }
  set freed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  utl::warn FLW 94 "detailed route stopped ($message); wires of all $freed signal nets freed"
  set tries 4
}

# The strips beside the macros guided this route alone.  A wire that the
# router left across a strip (close-5: one M3 wire end of another net,
# 85 nm from the SRAM) is a short with the strip only, and goes with it.
foreach obstruction $macro_blockages {
  odb::dbObstruction_destroy $obstruction
}
if {[llength $macro_blockages]} {
  utl::info FLW 99 "[llength $macro_blockages] routing obstructions beside macros removed after the route"
}

filler_placement [concat $fill_cells {FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}]
check_placement -verbose
global_connect

write_db $out/$eco_output.odb
