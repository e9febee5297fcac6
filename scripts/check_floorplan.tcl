# ============================================================================
# check_floorplan.tcl
# Placed levels against the floorplan and scan targets
# ============================================================================
# One level a session: CHECK_LEVEL names it, CHECK_DB may name a database.
# The slice must be placed; the search partition and the top are checked
# once they are.

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set level $::env(CHECK_LEVEL)
set required {ndps_slice}

# ---------------------------------------------------------------- targets
source flow/lib/row.tcl

# utilization in percent of the core less macros and blockages
set target_utilization {ndps_slice 52.0 ndps_search 54.0}

# highest signal layer
set top_signal_layer {ndps_slice M5 ndps_search M5 ndps_top M7}

# Keep-out, in the level's own coordinates, with the layers kept clear.  The
# search partition blocks it itself, and the top relies on that
# partition's abstract.
set keepouts [dict create \
  ndps_search [list [keepout_in u_search]] \
  ndps_top    [list $keepout_box]]
set keepout_owner {ndps_top u_search}
set keepout_layers {M1 M2 M3 M4}

# Pin groups: ports, edge, and the span along the edge in um.  The slice's
# read port takes the north 12 um of its east edge, and its FFT stream the
# logic strip between the bank columns.
proc pin_plan {} {
  global slice_width search_width row_height row_die_width
  set bank [[ord::get_db] findMaster fakeram_256x128]
  set bank_width [expr {$bank eq "NULL" ? 0.0 : [ord::dbu_to_microns [$bank getWidth]]}]
  set plan [dict create \
    ndps_slice [list \
      [list {rd_req_* rd_data* coarse_* status_*} right [expr {$row_height - 12.0}] $row_height] \
      [list {fft_*}     bottom $bank_width [expr {$slice_width - $bank_width}]] \
      [list {core_clk}  top    0.0 $slice_width]] \
    ndps_search [list \
      [list {job_* result_*} top 0.0 $search_width] \
      [list {core_clk}       top 0.0 $search_width]] \
    ndps_top [list \
      [list {fft*}                          bottom 0.0 $row_die_width] \
      [list {report_* ring_* core_* ring_*} top    0.0 $row_die_width]]]

  # search engines 0 to 3 on the north part of the west edge, 4 to 7 on
  # the east edge north of the keep-out
  set engine_low [lindex [keepout_in u_search] 3]
  for {set engine 0} {$engine < 8} {incr engine} {
    set edge [expr {$engine < 4 ? "left" : "right"}]
    set ports [list est_valid\[$engine\] est_first\[$engine\] est_last\[$engine\]]
    for {set bit [expr {32 * $engine}]} {$bit < 32 * $engine + 32} {incr bit} {
      lappend ports est_data\[$bit\]
    }
    dict lappend plan ndps_search [list $ports $edge $engine_low $row_height]
  }
  return $plan
}

# ---------------------------------------------------------------- procedures
set failures 0

proc fail {level message} {
  global failures
  puts "FAIL  $level  $message"
  incr failures
}

proc pass {level message} {
  puts "ok    $level  $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc overlaps {box llx lly urx ury} {
  return [expr {[um [$box xMin]] < $urx && $llx < [um [$box xMax]] &&
                [um [$box yMin]] < $ury && $lly < [um [$box yMax]]}]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# ---------------------------------------------------------------- checks
proc check_utilization {level block} {
  global target_utilization
  if {![dict exists $target_utilization $level]} {
    return
  }
  set core [$block getCoreArea]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set blocked 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set blocked [expr {$blocked + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set free [expr {[um [$core dx]] * [um [$core dy]] - $macros - $blocked}]
  set value [expr {100.0 * $cells / $free}]
  set target [dict get $target_utilization $level]
  set text [format "utilization %.1f %% (target %.1f %%, %.0f um2 of cells in %.0f um2)" \
    $value $target $cells $free]
  if {$value > $target} {
    fail $level $text
  } else {
    pass $level $text
  }
}

# Union of rectangles {llx lly urx ury} against a box, slab by slab in y,
# to within 1e-6 um of rounding
proc covers {rects box} {
  lassign $box llx lly urx ury
  set ys [list $lly $ury]
  set clipped {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {max($x0, $llx)}]
    set y0 [expr {max($y0, $lly)}]
    set x1 [expr {min($x1, $urx)}]
    set y1 [expr {min($y1, $ury)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend ys $y0 $y1
    }
  }
  set ys [lsort -real -unique $ys]
  for {set i 1} {$i < [llength $ys]} {incr i} {
    set bottom [lindex $ys [expr {$i - 1}]]
    set top    [lindex $ys $i]
    if {$top - $bottom < 1e-6} {
      continue
    }
    set spans {}
    foreach rect $clipped {
      lassign $rect x0 y0 x1 y1
      if {$y0 <= $bottom + 1e-6 && $y1 >= $top - 1e-6} {
        lappend spans [list $x0 $x1]
      }
    }
    set reach $llx
    foreach span [lsort -real -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $reach + 1e-6} {
        break
      }
      set reach [expr {max($reach, $x1)}]
    }
    if {$reach < $urx - 1e-6} {
      return 0
    }
  }
  return 1
}

# A master's obstructions on one layer, in the block's coordinates
proc instance_obstructions {inst layer} {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set width  [um [$master getWidth]]
  set height [um [$master getHeight]]
  set flip_x [expr {[$inst getOrient] in {MY R180}}]
  set flip_y [expr {[$inst getOrient] in {MX R180}}]
  set rects {}
  foreach obs [$master getObstructions] {
    if {[$obs getTechLayer] eq "NULL" || [[$obs getTechLayer] getName] ne $layer} {
      continue
    }
    set x0 [um [$obs xMin]]
    set x1 [um [$obs xMax]]
    set y0 [um [$obs yMin]]
    set y1 [um [$obs yMax]]
    if {$flip_x} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$flip_y} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lappend rects [list [expr {[um [$box xMin]] + $x0}] [expr {[um [$box yMin]] + $y0}] \
                        [expr {[um [$box xMin]] + $x1}] [expr {[um [$box yMin]] + $y1}]]
  }
  return $rects
}

proc check_keepout {level block} {
  global keepouts keepout_layers keepout_owner
  if {![dict exists $keepouts $level]} {
    return
  }
  foreach box [dict get $keepouts $level] {
    lassign $box llx lly urx ury
    set cells 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [overlaps [$inst getBBox] {*}$box]} {
        incr cells
      }
    }
    if {$cells} {
      fail $level "$cells cells in the keep-out $box"
    } else {
      pass $level "keep-out $box free of cells"
    }

    # placement blockage and routing obstructions over the whole box, in
    # the level itself or in the abstract of the partition that holds it
    if {[dict exists $keepout_owner $level]} {
      set owner [$block findInst [dict get $keepout_owner $level]]
      if {$owner eq "NULL"} {
        fail $level "no instance [dict get $keepout_owner $level] to hold the keep-out"
        continue
      }
      foreach layer $keepout_layers {
        if {[covers [instance_obstructions $owner $layer] $box]} {
          pass $level "[$owner getName] abstract obstructs $layer over the keep-out"
        } else {
          fail $level "[$owner getName] abstract leaves part of the keep-out $box open on $layer"
        }
      }
    } else {
      set blockages [lmap blockage [$block getBlockages] {
        set b [$blockage getBBox]
        list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]
      }]
      if {![covers $blockages $box]} {
        fail $level "no placement blockage covers the keep-out $box"
      }
      foreach layer $keepout_layers {
        set rects {}
        foreach obstruction [$block getObstructions] {
          set b [$obstruction getBBox]
          if {[[$b getTechLayer] getName] eq $layer} {
            lappend rects [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
          }
        }
        if {![covers $rects $box]} {
          fail $level "no $layer routing obstruction covers the keep-out $box"
        }
      }
    }

    # supply and signal shapes on M1 to M4
    set shapes 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          set layer [$sbox getTechLayer]
          if {$layer eq "NULL"} {
            # a via: test its bottom and top layers
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set names [list [$layer getName]]
          }
          foreach name $names {
            if {$name in $keepout_layers && [overlaps $sbox {*}$box]} {
              incr shapes
              break
            }
          }
        }
      }
    }
    if {$shapes} {
      fail $level "$shapes M1 to M4 shapes in the keep-out $box"
    } else {
      pass $level "keep-out $box free of M1 to M4 shapes"
    }
  }
}

# Signal wires are not traced shape by shape yet, so a routed database
# fails here until they are.
proc check_routed {level block} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed} {
    fail $level "$routed nets are routed, and routed keep-outs are not checked yet"
  }
}

proc check_pins {level block} {
  set die [$block getDieArea]
  set bad 0
  set total 0
  foreach group [dict get [pin_plan] $level] {
    lassign $group patterns edge low high
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set matched 0
      foreach pattern $patterns {
        if {$pattern eq $name || [string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} {
        continue
      }
      incr total
      set bpin [lindex [$bterm getBPins] 0]
      if {$bpin eq "" || [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail $level "pin $name is not placed"
        incr bad
        continue
      }
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch $edge {
        left   { set on [expr {[$box xMin] == [$die xMin]}]; set along [um $y] }
        right  { set on [expr {[$box xMax] == [$die xMax]}]; set along [um $y] }
        bottom { set on [expr {[$box yMin] == [$die yMin]}]; set along [um $x] }
        top    { set on [expr {[$box yMax] == [$die yMax]}]; set along [um $x] }
      }
      if {!$on || $along < $low || $along > $high} {
        if {$bad < 10} {
          fail $level "pin $name at ([um $x], [um $y]) is off the $edge edge span $low to $high"
        }
        incr bad
      }
    }
  }
  if {$total == 0} {
    fail $level "no pin matched the pin plan"
  } elseif {$bad == 0} {
    pass $level "$total pins on their assigned edges"
  } else {
    fail $level "$bad of $total pins off their assigned edges"
  }
}

# A bank's pins sit on the west edge of its master, so R0 and MX turn them
# west and MY and R180 east.  They must face the side with more room.
proc check_macros {level block} {
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set west_room [expr {[$box xMin] - [$core xMin]}]
    set east_room [expr {[$core xMax] - [$box xMax]}]
    set pins [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
    set wanted [expr {$west_room > $east_room ? "west" : "east"}]
    set text "[$inst getName] [$inst getOrient] has its pins $pins"
    if {$pins ne $wanted} {
      fail $level "$text, toward the near core edge"
    } else {
      pass $level "$text, toward the logic"
    }
  }
}

# Slices 0 and 1 stand west of the search partition, slices 2 and 3 east of
# it, and every slice turns its read port toward it.
proc check_partitions {level block} {
  if {$level ne "ndps_top"} {
    return
  }
  set search ""
  set slices {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      ndps_search { set search $inst }
      ndps_slice  { lappend slices $inst }
    }
  }
  if {$search eq "" || [llength $slices] != 4} {
    fail $level "expected four slices and one search partition"
    return
  }
  set centre [expr {([[$search getBBox] xMin] + [[$search getBBox] xMax]) / 2}]
  foreach slice $slices {
    set box [$slice getBBox]
    set iterm [$slice findITerm rd_data\[0\]]
    lassign [$iterm getAvgXY] ok x y
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set toward [expr {($middle < $centre) == ($x > $middle)}]
    if {$toward} {
      pass $level "[$slice getName] [$slice getOrient] turns its read port to the search partition"
    } else {
      fail $level "[$slice getName] [$slice getOrient] turns its read port away from the search partition"
    }
  }

  # Each partition within 0.2 um of its place in the row, as the tracks
  # allow, in its orientation and as wide as the row wants.
  set nominal 0.0
  foreach {name master width orient} $::row_partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      fail $level "no $name of $master"
      set nominal [expr {$nominal + $width + $::row_channel}]
      continue
    }
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set text [format "%s %s at x %.3f y %.3f, %.3f um wide" $name [$inst getOrient] $x $y [um [$box getDX]]]
    if {abs($x - $nominal) > 0.2 || abs($y - $::row_south) > 0.05 ||
        [$inst getOrient] ne $orient || abs([um [$box getDX]] - $width) > 1e-3} {
      fail $level "$text, wanted $orient at x $nominal y $::row_south, $width um wide"
    } else {
      pass $level $text
    }
    set nominal [expr {$nominal + $width + $::row_channel}]
  }

  set edges {}
  foreach inst [concat $slices [list $search]] {
    lappend edges [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
  }
  set edges [lsort -real -index 0 $edges]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set gap [expr {[lindex $edges $i 0] - [lindex $edges [expr {$i - 1}] 1]}]
    if {$gap > $::row_channel + 1e-6} {
      fail $level [format "channel of %.3f um is wider than %.0f um" $gap $::row_channel]
    } else {
      pass $level [format "channel of %.3f um" $gap]
    }
  }
}

# The router's layer range is a setting of the level, not of the database:
# max_layer in its setup, which its floorplan hands to set_routing_layers.
proc check_layers {level block} {
  global top_signal_layer
  set highest [layer_number [dict get $top_signal_layer $level]]
  uplevel #0 [list source flow/lib/common.tcl]
  uplevel #0 [list source flow/$level/setup.tcl]
  set max_layer $::max_layer
  set script [open flow/$level/floorplan.tcl]
  set text [read $script]
  close $script
  if {![string match {*set_routing_layers -signal M2-$max_layer -clock M2-$max_layer*} $text]} {
    fail $level "flow/$level/floorplan.tcl does not route within max_layer"
  } elseif {[layer_number $max_layer] > $highest} {
    fail $level "max_layer $max_layer is above [dict get $top_signal_layer $level]"
  } else {
    pass $level "signals and clocks route up to $max_layer"
  }
  set above 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $highest} {
          incr above
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [$wire getTopLayer] ne "NULL" &&
        [[$wire getTopLayer] getRoutingLevel] > $highest} {
      incr above
    }
  }
  if {$above} {
    fail $level "$above signal pins or wires above [dict get $top_signal_layer $level]"
  } else {
    pass $level "no signal pin or wire above [dict get $top_signal_layer $level]"
  }
}

# The driver of a net, passing through buffers and inverters that repair
# put on the path: {port NAME}, {inst INSTANCE}, or nothing.
proc net_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    set name [[$driver getMaster] getName]
    if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|HB)} $name]} {
      return [list inst $driver]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# The clock port behind a flop, through clock gates and buffers.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [net_source $net] kind source
    if {$kind ne "inst"} {
      return $source
    }
    set gate [$source findITerm CLK]
    if {$gate eq "NULL"} {
      return ""
    }
    set net [$gate getNet]
  }
  return ""
}

# Each chain runs from scan_in[k] to scan_out[k] through SI and QN, on one
# clock, and every scan flop is on exactly one chain.
proc check_chains {level block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] 0
    }
  }
  if {[dict size $flops] == 0} {
    fail $level "no scan flops"
    return
  }
  set scan_enable [[$block findBTerm scan_en] getNet]
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] - chain]} {
      continue
    }
    incr chains
    lassign [net_source [$bterm getNet]] kind source
    set length 0
    set clocks {}
    set last ""
    while {!($kind eq "port" && $source eq "scan_in\[$chain\]")} {
      if {$kind ne "inst" || ![dict exists $flops [$source getName]]} {
        fail $level "chain $chain is broken after $length flops"
        set length -1
        break
      }
      set name [$source getName]
      if {[dict get $flops $name]} {
        fail $level "chain $chain passes $name twice"
        set length -1
        break
      }
      if {$last eq ""} {
        set last $name
      }
      dict set flops $name 1
      if {[[$source findITerm SE] getNet] ne $scan_enable} {
        fail $level "$name has SE off scan_en"
      }
      lappend clocks [clock_port $source]
      incr length
      lassign [net_source [[$source findITerm SI] getNet]] kind source
    }
    if {$length < 0} {
      continue
    }
    if {[string match *stage1* $last]} {
      fail $level "chain $chain ends on synchronizer stage $last"
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
      fail $level "chain $chain runs on clocks {$clocks}"
    } else {
      pass $level "chain $chain: $length flops on [lindex $clocks 0]"
    }
  }
  set loose 0
  dict for {name seen} $flops {
    if {!$seen} {
      incr loose
    }
  }
  if {$chains == 0 || $loose} {
    fail $level "$loose of [dict size $flops] scan flops on no chain"
  } else {
    pass $level "every scan flop on one of $chains chains"
  }
}

# ---------------------------------------------------------------- level
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
} else {
  set database ""
  foreach stage {3_place_detail 2_place_global} {
    if {$database eq "" && [file exists $build/$level/$stage.odb]} {
      set database $build/$level/$stage.odb
    }
  }
}
if {$database eq ""} {
  if {$level in $required} {
    utl::error FLW 91 "$level has no placed database"
  }
  puts "--    $level  not placed yet, not checked"
  exit 0
}

puts "==    $level  $database"
read_db $database
set block [ord::get_db_block]
check_utilization $level $block
check_keepout $level $block
check_routed $level $block
check_pins $level $block
check_macros $level $block
check_partitions $level $block
check_layers $level $block
check_chains $level $block

if {$failures} {
  utl::error FLW 90 "$level: $failures floorplan checks failed"
}
puts "$level: floorplan checks passed"
