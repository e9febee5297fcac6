# ============================================================================
# eco_revision.tcl
# Functional ECO on the routed top: cone copy, placement, route
# ============================================================================

source flow/lib/stage.tcl
read_corners

set start [env_or ECO_START $build/ndps_top/6_final.odb]
set spef  [env_or ECO_SPEF ""]
set edit  $::env(ECO_EDIT)
set route [env_or ECO_ROUTE 1]

read_db $start
set_dont_use $dont_use
read_built_sdc $sdc
timing_setup
set_routing_layers -signal M2-$max_layer -clock $clock_layers
set block [ord::get_db_block]
set db    [ord::get_db]

remove_fillers
# The base's routed wires reach the timer through its extracted SPEF.  Nets
# that the ECO adds have none until the final stage extracts them.
if {$spef ne ""} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- snapshot
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# pins by their database names, one at a time, since a list of names
# loses the escapes of their brackets
proc pins_of {names} {
  return [lmap name $names {sta::find_pin $name}]
}

proc endpoint_slack {names {kind max}} {
  set worst ""
  foreach pin [pins_of $names] {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# The changed registers' setup slack on the base, for the record
set stream [open $edit]
set base_pins [lmap {- name} [regexp -all -inline -line {^eco_rewire \{(\S+)\} D } [read $stream]] {
  string cat $name /D
}]
close $stream
set slack_base [endpoint_slack $base_pins]
report_worst_paths $out/reports/eco_revision_paths_base.rpt 20 -to [pins_of $base_pins]

# The global router follows every net that the edit and the placement
# change from here on.
global_route -start_incremental

# ---------------------------------------------------------------- edit
# The edit's commands, written by scripts/eco_cones.py.  Net names are
# those of the database; a net of the eco_ prefix is new.
set new_cells   {}
set new_flops   {}
set changed     {}
set cut_nets    {}
set edited_nets [dict create]
set eco_clock   [dict create]

proc eco_net {kind name} {
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 110 "ECO edit reads port $name, which the database lacks"
    }
    return [$bterm getNet]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      utl::error FLW 111 "ECO edit reads net $name, which the database lacks"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_instance {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 112 "no cell $master_name for $name"
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    utl::error FLW 113 "ECO cell $name exists already"
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc eco_gate {name master source} {
  lappend ::new_cells [eco_instance $name $master]
}

proc eco_flop {name master} {
  lappend ::new_flops [eco_instance $name $master]
}

proc eco_clock {name port} {
  dict set ::eco_clock $name $port
}

proc eco_connect {name pin kind net_name} {
  set inst [[ord::get_db_block] findInst $name]
  set net [eco_net $kind $net_name]
  [$inst findITerm $pin] connect $net
  dict set ::edited_nets [$net getName] 1
}

proc eco_rewire {name pin kind net_name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 114 "changed register $name is missing from the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL"} {
    lappend ::cut_nets [$old getName]
  }
  set net [eco_net $kind $net_name]
  $iterm connect $net
  dict set ::edited_nets [$net getName] 1
  lappend ::changed $inst
}

source $edit
utl::info FLW 115 "[llength $new_cells] gates and [llength $new_flops] flops created, [llength $changed] registers rewired"

# ---------------------------------------------------------------- sweep
# Gates that only the rewired registers used lose their last load.  Each
# goes, and so do the gates behind it that it was the last load of.
set removed {}
set queue $cut_nets
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads} {
    dict set edited_nets $name 1
    continue
  }
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match TIE* [$master getName]]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  dict unset edited_nets $name
  odb::dbNet_destroy $net
}
utl::info FLW 116 "[llength $removed] gates swept"

# ---------------------------------------------------------------- clock and scan
# clock port behind a clock pin, through buffers and inverters only, so that
# a gated branch never matches
proc free_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# SI pin that a flop's QN feeds along its chain, through buffers
proc chain_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Every new cell starts at the mean place of the placed cells that it
# shares nets with, and then moves to the mean place of all its neighbours,
# new ones included, for a few rounds.  On a net of many pins only the
# driver counts, so that a reused base net does not pull its readers to
# the middle of its loads.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pins [$net getITerms]
    foreach other $pins {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || !([llength $pins] <= 8 || [$other isOutputSignal])} {
        continue
      }
      lappend found $neighbour
    }
  }
  return $found
}

proc mean_place {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    if {[$inst isPlaced]} {
      lassign [location_of $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return ""
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set unplaced [concat $new_cells $new_flops]
for {set round 0} {$round < 16 && [llength $unplaced]} {incr round} {
  set left {}
  foreach inst $unplaced {
    set place [mean_place [neighbours $inst]]
    if {$place eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  utl::error FLW 117 "[llength $unplaced] new cells share no net with a placed cell"
}
# A new gate that drives a rewired register's D pin stands beside that
# register.  Placed at the mean of its neighbours, the last gate of each
# mask register sat tens of um from it, and its wire and the base gate's
# wire into it cost 128 ps (trial on top-10's first ECO round).
set anchored [dict create]
foreach register $changed {
  set net [[$register findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] in $new_cells} {
      dict set anchored [[$iterm getInst] getName] [location_of $register]
    }
  }
}
proc refine_places {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst [concat $::new_cells $::new_flops] {
      if {[dict exists $::anchored [$inst getName]]} {
        $inst setLocation {*}[dict get $::anchored [$inst getName]]
        continue
      }
      set place [mean_place [neighbours $inst]]
      if {$place ne ""} {
        $inst setLocation {*}$place
      }
    }
  }
}
refine_places 12
utl::info FLW 127 "[dict size $anchored] new gates placed beside the registers they drive"

# ---------------------------------------------------------------- nearer copies
# A new gate that reads a base net whose driver stands more than
# ECO_READ_REACH um away reads the nearest copy of the same signal instead:
# a net that the base drives from that net through buffers alone, whose
# driver stands nearer, has at most 24 pins and at least 20 ps of setup
# slack at its output.  eco-11's copy hung 20 new gates, 30 to 135 um
# away, on the reset's nets u_reset.top_rst_q and _14088_ beside their
# inverters: 32 pins over the slew limit and setup -193.5 ps in its final
# stage, and the repair round's buffer there slowed the base's reset paths.
# The base's reset tree has copies of both beside the new gates.  No cell
# is added; the copy's driver gains a load and a short wire.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc copies_of {net} {
  set found {}
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[lsearch -exact $::new_cells $inst] >= 0 || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [$out isSpecial] || [$out getSigType] in {CLOCK POWER GROUND}
          || [dict exists $seen [$out getName]]} {
        continue
      }
      dict set seen [$out getName] 1
      lappend found [list $out $inst]
      lappend queue $out
    }
  }
  return $found
}

# The timer reads slack on one thread from here until the route: its
# required-time search stopped the session (ORD-2018 in
# sta::dbNetwork::id) on four threads at the first slack read after the
# edit, as on top-8 (below).
set_thread_count 1
if {$spef eq ""} {
  estimate_parasitics -placement
}
set reach [expr {[env_or ECO_READ_REACH 25] * [$block getDbUnitsPerMicron]}]
set tap_report {}
set far_report {}
foreach inst $new_cells {
  lassign [location_of $inst] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set source [$driver getInst]
    if {[lsearch -exact $new_cells $source] >= 0 || [lsearch -exact $new_flops $source] >= 0} {
      continue
    }
    lassign [location_of $source] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance <= $reach} {
      continue
    }
    set best ""
    set best_distance $distance
    foreach entry [copies_of $net] {
      lassign $entry copy buffer
      if {[llength [$copy getITerms]] > 24} {
        continue
      }
      lassign [location_of $buffer] bx by
      set d [expr {abs($bx - $x) + abs($by - $y)}]
      if {$d >= $best_distance} {
        continue
      }
      set slack [get_property [sta::find_pin "[$buffer getName]/Y"] slack_max]
      if {$slack eq "INF" || $slack < 20} {
        continue
      }
      set best $copy
      set best_distance $d
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set um [$block getDbUnitsPerMicron]
    if {$best eq ""} {
      lappend far_report [format "%-12s %-28s %7.1f  (no nearer copy)" $pin [$net getName] [expr {$distance / double($um)}]]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict set edited_nets [$net getName] 1
    dict set edited_nets [$best getName] 1
    lappend tap_report [format "%-12s %-28s %7.1f  %-28s %7.1f" $pin [$net getName] \
      [expr {$distance / double($um)}] [$best getName] [expr {$best_distance / double($um)}]]
  }
}
set stream [open $out/reports/eco_revision_copies.rpt w]
puts $stream "New gates' inputs moved to a nearer copy of their base net (distances in um, driver to gate)"
puts $stream [format "%-12s %-28s %7s  %-28s %7s" Pin Net Far Copy Near]
puts $stream [join $tap_report \n]
puts $stream "\nInputs left over ECO_READ_REACH from their driver"
puts $stream [join $far_report \n]
close $stream
utl::info FLW 130 "[llength $tap_report] new gate inputs read a nearer copy of their base net, [llength $far_report] left far"
refine_places 12

# Each new flop joins the leaf net of the nearest flop of its unit that
# the same clock port drives through buffers alone, and follows that flop
# in its scan chain, or the next nearest one that has a successor there.
set flops_of_unit [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_flops} {
    dict lappend flops_of_unit [lindex [split [$inst getName] .] 0] $inst
  }
}
set clock_report {}
set scan_report {}
foreach flop $new_flops {
  set unit [lindex [split [$flop getName] .] 0]
  set port [dict get $eco_clock [$flop getName]]
  lassign [location_of $flop] x y
  set ranked {}
  foreach other [concat [dict get $flops_of_unit $unit] $new_flops] {
    if {$other eq $flop || [[$other findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    if {[free_clock [$other findITerm CLK]] ne $port} {
      continue
    }
    lassign [location_of $other] ox oy
    lappend ranked [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  if {![llength $ranked]} {
    utl::error FLW 118 "no flop of $unit on $port for [$flop getName]"
  }
  set ranked [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
  set leaf [[[lindex $ranked 0] findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  dict set edited_nets [$leaf getName] 1
  lappend clock_report [list [$flop getName] [$leaf getName] [[lindex $ranked 0] getName]]

  # A hop between flops of one leaf needs no hold buffer, so the flop goes
  # first behind a chain flop of its leaf whose successor is on the leaf
  # too; eco-10 put it before flops of other leaves, and its repair round
  # then added 22 hold buffers, most of them on those scan hops.
  set candidates {}
  foreach previous $ranked {
    if {[[$previous findITerm CLK] getNet] ne $leaf} {
      continue
    }
    set successor [chain_successor $previous]
    if {$successor eq ""} {
      continue
    }
    set next_clock [[[$successor getInst] findITerm CLK] getNet]
    lappend candidates [list [expr {$next_clock eq $leaf ? 0 : 1}] $previous]
  }
  set inserted 0
  foreach entry [lsort -integer -index 0 $candidates] {
    set previous [lindex $entry 1]
    set successor [chain_successor $previous]
    set feed [$successor getNet]
    [$flop findITerm SI] connect $feed
    [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
    $successor disconnect
    $successor connect [[$flop findITerm QN] getNet]
    foreach net [list $feed [[$flop findITerm QN] getNet] [[$previous findITerm SE] getNet]] {
      dict set edited_nets [$net getName] 1
    }
    lappend scan_report [list [$flop getName] [$previous getName] [[$successor getInst] getName]]
    set inserted 1
    break
  }
  if {!$inserted} {
    utl::error FLW 119 "no chain flop on [$leaf getName] to insert [$flop getName] behind"
  }
}
global_connect

# ---------------------------------------------------------------- register outputs
# The new gates read some base registers' outputs that also start the
# allocator loop (the mask registers).  Hung on those nets directly, they
# slowed each launch by their load and wire (84 ps on the worst path into
# the mask registers, trial on top-10's first ECO round), so where the
# output has less than 200 ps of setup slack they read the register
# through a buffer of their own beside it.
if {$spef eq ""} {
  estimate_parasitics -placement
}
set isolated 0
foreach register [$block getInsts] {
  set master [$register getMaster]
  if {![$master isSequential] || [lsearch -exact $new_flops $register] >= 0} {
    continue
  }
  foreach output [$register getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $new_cells [$iterm getInst]] >= 0} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {![llength $loads]} {
      continue
    }
    # only outputs within 200 ps of a setup miss (the slack is in ps)
    set slack [get_property [sta::find_pin "[$register getName]/[[$output getMTerm] getName]"] slack_max]
    if {$slack eq "INF" || $slack >= 200} {
      continue
    }
    lassign [location_of $register] x y
    set name eco_read_[incr isolated]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -load_pins [pins_of $loads] -buffer_name $name]
    if {[catch {$buffer getName}]} {
      set buffer [sta::sta_to_db_inst $buffer]
    }
    if {$buffer eq "NULL" || $buffer eq ""} {
      utl::error FLW 129 "no buffer inserted on [$net getName]"
    }
    lappend new_cells $buffer
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set edited_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
utl::info FLW 128 "$isolated register outputs read by the new gates through a buffer"

# ---------------------------------------------------------------- far reads
# A new gate that still reads a net more than ECO_READ_REACH um from the
# net's base driver, with no nearer copy (above), reads it through a BUFx4
# of its own beside that driver, which then drives the new gates' wire
# alone; a register-read buffer (above) with such loads becomes a BUFx4.
# With nearer copies alone (eco-12), setup read -233.9 ps after the
# revision's route: the base NAND2x1 _21646_ drove a new gate's long wire
# (15.5 fF, 216.5 ps of slew, 180.9 ps of delay), and base registers such
# as u_alloc.active_near[1] drove theirs at 422.6 ps of slew.
# Such a buffer is added only where the driver, loaded with the far
# wire, is slow on the placement estimate: a slew over ECO_FAR_SLEW ps
# (160, half the library's 320 ps limit, so that a routed wire twice the
# estimate's length stays under it) at a new gate's pin, or less than
# ECO_FAR_SLACK ps of setup slack at the driver.  eco-14 buffered every
# far read, 22 of them, most on the strong base buffers that the nearer
# copies had chosen, and the revision added 195 cells against its limit
# of 150.
set far_nets [dict create]
foreach inst $new_cells {
  lassign [location_of $inst] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set source [$driver getInst]
    if {[lsearch -exact $new_flops $source] >= 0 ||
        ([lsearch -exact $new_cells $source] >= 0 && ![string match eco_read_* [$source getName]])} {
      continue
    }
    lassign [location_of $source] dx dy
    if {abs($dx - $x) + abs($dy - $y) > $reach} {
      dict lappend far_nets [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set far_taps 0
set far_sized 0
set far_kept 0
set far_report {}
set far_slew [env_or ECO_FAR_SLEW 160]
set far_slack [env_or ECO_FAR_SLACK 80]
# The figures come from the estimate made ahead of the register-output
# buffers, after the new gates' last move.  An estimate here, after
# insert_buffer and before legalization, stops the session (EST-0104,
# inconsistent parasitics state, trial eco-15 on top-13).
dict for {name loads} $far_nets {
  set net [$block findNet $name]
  set driver [driver_of $net]
  set source [$driver getInst]
  if {[string match eco_read_* [$source getName]]} {
    replace_cell [sta::find_instance [$source getName]] [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
    incr far_sized
    lappend far_report [format "%-28s %-24s sized to BUFx4, %d far loads" $name [$source getName] [llength $loads]]
    continue
  }
  set slew 0.0
  foreach load $loads {
    set value [get_property [sta::find_pin $load] slew_max]
    if {![string is double -strict $value]} {
      utl::error FLW 186 "no slew at $load"
    }
    set slew [expr {max($slew, $value)}]
  }
  set slack [get_property [sta::find_pin "[$source getName]/[[$driver getMTerm] getName]"] slack_max]
  if {$slack ne "INF" && ![string is double -strict $slack]} {
    utl::error FLW 186 "no setup slack at [$source getName]"
  }
  set slack_text [expr {$slack eq "INF" ? "INF" : [format %.1f $slack]}]
  if {$slew <= $far_slew && ($slack eq "INF" || $slack >= $far_slack)} {
    incr far_kept
    lappend far_report [format "%-28s %-24s kept, %d far loads, slew %.1f ps, slack %s ps" \
      $name [$source getName] [llength $loads] $slew $slack_text]
    continue
  }
  lassign [location_of $source] dx dy
  set buffer_name eco_far_[incr far_taps]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]] \
    -load_pins [pins_of $loads] -buffer_name $buffer_name]
  if {[catch {$buffer getName}]} {
    set buffer [sta::sta_to_db_inst $buffer]
  }
  if {$buffer eq "NULL" || $buffer eq ""} {
    utl::error FLW 129 "no buffer inserted on $name"
  }
  lappend new_cells $buffer
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set edited_nets [[$iterm getNet] getName] 1
    }
  }
  lappend far_report [format "%-28s %-24s %s beside it, %d far loads, slew %.1f ps, slack %s ps" \
    $name [$source getName] $buffer_name [llength $loads] $slew $slack_text]
}
set stream [open $out/reports/eco_revision_copies.rpt a]
puts $stream "\nFar reads through a buffer of their own beside the driver, or kept on it (slew at the new gates' pins and setup slack at the driver, placement estimate)"
puts $stream [join $far_report \n]
close $stream
utl::info FLW 131 "$far_taps far base nets read through a buffer beside their driver, $far_kept read from it directly, $far_sized register-read buffers sized up"

# ---------------------------------------------------------------- legalize
# Only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
if {$spef eq ""} {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- timing
# Paths into the rewired registers and the new flops.  If one misses, the
# new cells on failing paths take their SLVT twins, which share the LVT
# footprint, and no cell of the base is touched.
set eco_pins {}
foreach inst [concat $changed $new_flops] {
  lappend eco_pins "[$inst getName]/D"
}
report_worst_paths $out/reports/eco_revision_paths.rpt 20 -to [pins_of $eco_pins]
set slack [endpoint_slack $eco_pins]
utl::info FLW 120 [format "worst setup slack into the ECO registers %.1f ps" $slack]
# On top-8's routed database with the base's SPEF read, the timer stopped
# the session (signal 11 in sta::dbNetwork::id, in its required-time
# search) at the first slack read after the edit, on six threads and on
# one; without the SPEF the stage ran through.  eco.mk therefore gives no
# SPEF, and the timing below is on placement estimates.  The swaps go
# through the timer's own replace_cell, and the timer works on one thread
# until the route, as in that run.
set_thread_count 1
set swapped 0
if {$slack ne "" && $slack < 0} {
  foreach inst [concat $new_cells $new_flops] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [[$iterm getMTerm] getName]
      }
    }
    set pin_slack [get_property [sta::find_pin "[$inst getName]/$output"] slack_max]
    if {$pin_slack eq "INF" || $pin_slack >= 0} {
      continue
    }
    set twin [$db findMaster [string range $master 0 end-1]SL]
    if {$twin ne "NULL"} {
      replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */[$twin getName]] 0]
      incr swapped
    }
  }
}
if {$spef eq ""} {
  estimate_parasitics -placement
}
set slack_swapped [endpoint_slack $eco_pins]
utl::info FLW 125 [format "%d new cells to SLVT, worst setup slack into the ECO registers %.1f ps" $swapped $slack_swapped]

# Sizing of the new cells alone, with every base cell held.  Buffering is
# left out, since a buffer on a net that a held cell reads stops repair.
set resized_new 0
if {$slack_swapped ne "" && $slack_swapped < 0} {
  set frozen {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && $inst ni $new_cells && $inst ni $new_flops} {
      $inst setDoNotTouch 1
      lappend frozen $inst
    }
  }
  set masters [lmap inst [concat $new_cells $new_flops] {[$inst getMaster] getName}]
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_buffer_removal -skip_gate_cloning \
    -skip_pin_swap -max_passes 20
  foreach inst $frozen {
    $inst setDoNotTouch 0
  }
  foreach inst [concat $new_cells $new_flops] master $masters {
    if {[[$inst getMaster] getName] ne $master} {
      incr resized_new
    }
  }
  if {$resized_new} {
    foreach inst $locked {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
  }
}
set slack_after [endpoint_slack $eco_pins]
utl::info FLW 126 [format "%d new cells resized, worst setup slack into the ECO registers %.1f ps" $resized_new $slack_after]
report_worst_paths $out/reports/eco_revision_paths_after.rpt 20 -to [pins_of $eco_pins]
report_checks -path_delay max -to [pins_of $eco_pins] -fields {slew cap fanout} -digits 1 \
  > $out/reports/eco_revision_checks.rpt
# hold into the ECO registers and along the scan hops that the new flops make
set hold_pins $eco_pins
foreach entry $scan_report {
  lassign $entry flop previous next
  lappend hold_pins "$flop/SI" "$next/SI"
}
set hold [endpoint_slack $hold_pins min]
report_checks -path_delay min -to [pins_of $hold_pins] -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $out/reports/eco_revision_hold.rpt

# ---------------------------------------------------------------- wires
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    set moved [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
  }
  if {$moved} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $edited_nets] {
  dict set reroute $name 1
}
proc free_wires {names} {
  set freed 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  return $freed
}

set freed [free_wires [dict keys $reroute]]
utl::info FLW 121 "[dict size $reroute] nets changed, $freed routed wires freed"
set_thread_count $threads
global_route -end_incremental -congestion_report_file $out/reports/eco_revision_congestion.rpt

# A pin without an access point (DRT-1231) stops the router on nets that
# the ECO never touched.  The named pin's net and the nets of its cell are
# freed and the route starts again, and after three such stops every
# signal wire is freed, as the base's ECO stage does.
set attempts 0
while {$route} {
  incr attempts
  # the router's own output names the pin; the error message holds only
  # the message's number
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter 10 -or_seed 2 -verbose 1 \
                       -output_drc $out/reports/eco_revision_drc.rpt} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempts > 4} {
    utl::error FLW 122 "ECO route failed: $message"
  }
  global_route -start_incremental
  if {$attempts <= 3 && [regexp {Pin (\S+)/([^/\s]+) does not have access point} $output - inst_name pin_name]} {
    set names {}
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
    }
    set freed [free_wires $names]
    utl::warn FLW 123 "detailed route stopped at $inst_name/$pin_name (DRT-1231); $freed wires of its cell's nets freed"
  } else {
    set freed [free_wires [lmap net [$block getNets] {$net getName}]]
    utl::warn FLW 124 "detailed route stopped ($message); wires of all $freed signal nets freed"
  }
  global_route -end_incremental
}

filler_placement [concat $fill_cells {FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}]
check_placement -verbose
global_connect

# ---------------------------------------------------------------- record
# Each chain's top flops, walked back along SI from the scan output
proc chain_driver {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set positions [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] - chain]} {
    continue
  }
  set order {}
  set flop [chain_driver [$bterm getNet]]
  while {$flop ne "" && [llength $order] < 5000} {
    set order [linsert $order 0 $flop]
    set flop [chain_driver [[$flop findITerm SI] getNet]]
  }
  foreach flop $new_flops {
    set index [lsearch -exact $order $flop]
    if {$index >= 0} {
      set previous [expr {$index > 0 ? [[lindex $order $index-1] getName] : "-"}]
      set next [expr {$index + 1 < [llength $order] ? [[lindex $order $index+1] getName] : "-"}]
      dict set positions [$flop getName] [list $chain [expr {$index + 1}] [llength $order] $previous $next]
    }
  }
}

set added [llength [concat $new_cells $new_flops]]
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [dict get $before $name] master location
  if {$location ne [$inst getLocation]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set stream [open $out/reports/eco_revision.rpt w]
puts $stream [format "%-24s %s" start $start]
puts $stream [format "%-24s %d" cells_added $added]
puts $stream [format "%-24s %d" cells_removed [llength $removed]]
puts $stream [format "%-24s %d" cells_moved $moved]
puts $stream [format "%-24s %d" cells_resized $resized]
puts $stream [format "%-24s %d" nets_rerouted [dict size $reroute]]
puts $stream [format "%-24s %d" slvt_swaps $swapped]
puts $stream [format "%-24s %d" route_attempts $attempts]
puts $stream [format "%-24s %d" new_cells_resized $resized_new]
foreach {label value} [list setup_base_ps $slack_base setup_edited_ps $slack setup_swapped_ps $slack_swapped \
                         setup_resized_ps $slack_after hold_ps $hold] {
  puts $stream [format "%-24s %s" $label [expr {$value eq "" ? "none" : [format %.1f $value]}]]
}
foreach entry $clock_report {
  puts $stream [format "clock  %-40s %-32s beside %s" {*}$entry]
}
foreach flop [lmap inst $new_flops {$inst getName}] {
  set place [expr {[dict exists $positions $flop] ? [dict get $positions $flop] : {- - - - -}}]
  puts $stream [format "scan   %-40s chain %-3s %4s of %-4s after %-40s before %s" $flop {*}$place]
}
foreach name $removed {
  puts $stream "swept  $name"
}
close $stream

write_db $out/5_3_eco.odb
