# ============================================================================
# scan_swap.tcl
# Scan flop swap and chain stitching by location
# ============================================================================
# Sourced twice by the placement driver: with scan_step "swap" before global
# placement and with scan_step "stitch" after it.

set block [ord::get_db_block]
set db    [ord::get_db]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 71 "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# ---------------------------------------------------------------- swap
# DFFHQNx1 to x3 become SDFHx1 to x3 with the same pins and QN polarity.
# The flop is rebuilt under its own name, since odb cannot swap masters
# whose pin lists differ.
if {$scan_step eq "swap"} {
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $old - drive flavor]} {
      continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    if {$master eq "NULL"} {
      utl::error FLW 72 "no scan twin for $old"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  global_connect
  set left [llength [instances_of DFF*]]
  if {$left} {
    utl::error FLW 73 "$left flops without a scan twin remain"
  }
  utl::info FLW 74 "$swapped flops swapped to SDFH"
}

# ---------------------------------------------------------------- stitch
if {$scan_step eq "stitch"} {

  # clock of each flop, traced through buffers and clock gates to a port
  proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return ""
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set inst [$driver getInst]
      set next [$inst findITerm CLK]
      if {$next eq "NULL"} {
        set next [$inst findITerm A]
      }
      if {$next eq "NULL"} {
        return ""
      }
      set iterm $next
    }
    return ""
  }

  # clock edge, from the inverters between CLK and the port
  proc falling_edge {flop} {
    set inverted 0
    set iterm [$flop findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        break
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[string match INV* [[$driver getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      set iterm [$driver findITerm CLK]
      if {$iterm eq "NULL"} {
        set iterm [$driver findITerm A]
      }
      if {$iterm eq "NULL"} {
        break
      }
    }
    return $inverted
  }

  # scan flop behind a D pin, through buffers and inverters
  proc data_source {flop} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set master [[$driver getMaster] getName]
      if {[string match SDFH* $master]} {
        return $driver
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        return ""
      }
      set net [[$driver findITerm A] getNet]
    }
    return ""
  }

  # Chain 15 of the top shifts on ring_clk, every other chain on core_clk.
  set chains_by_clock {}
  set chain_count [llength [get_ports scan_in*]]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain == 15 && [$block findBTerm ring_clk] ne "NULL"} {
      dict lappend chains_by_clock ring_clk $chain
    } else {
      dict lappend chains_by_clock core_clk $chain
    }
  }

  # At the top, a chain that passes through a partition goes on from the
  # partition's scan output.  Chains through the partitions named in
  # scan_full_partitions, whose chains are already the longest, take no
  # top flop.  The chains are ordered west to east by their partition.
  set chain_start {}
  set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set full [expr {[info exists scan_full_partitions] ? $scan_full_partitions : {}}]
  dict for {clock chains} $chains_by_clock {
    set kept {}
    foreach chain $chains {
      set x $die_middle
      set partition ""
      # traced back through the buffers that placement may have added
      set net [[$block findBTerm scan_out\[$chain\]] getNet]
      set trace $net
      while {$trace ne "NULL" && $partition eq ""} {
        set driver ""
        foreach iterm [$trace getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        set trace "NULL"
        if {$driver eq ""} {
          break
        }
        if {[[$driver getMaster] isBlock]} {
          set partition $driver
        } elseif {[string match BUF* [[$driver getMaster] getName]]} {
          set trace [[$driver findITerm A] getNet]
        }
      }
      if {$partition ne ""} {
        if {[[$partition getMaster] getName] in $full} {
          utl::info FLW 78 "chain $chain runs through [$partition getName] alone"
          continue
        }
        dict set chain_start $chain $net
        set box [$partition getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      lappend kept [list $x $chain]
    }
    dict set chains_by_clock $clock [lmap entry [lsort -integer -index 0 $kept] {lindex $entry 1}]
  }

  set flops_by_clock {}
  foreach flop [scan_flops] {
    set source [clock_source [$flop findITerm CLK]]
    if {![dict exists $chains_by_clock $source]} {
      utl::error FLW 75 "[$flop getName] is clocked from '$source', which has no chain"
    }
    lassign [$flop getLocation] x y
    dict lappend flops_by_clock $source [list $x $y $flop]
  }

  # Each clock's flops are cut into vertical stripes, one a chain, and each
  # stripe is walked in a snake through bands of 20 rows.
  set site [[lindex [$block getRows] 0] getSite]
  set band [expr {20 * [$site getHeight]}]
  dict for {clock chains} $chains_by_clock {
    if {![dict exists $flops_by_clock $clock]} {
      utl::error FLW 76 "no flop on $clock for chains $chains"
    }
    set flops [lsort -integer -index 0 [dict get $flops_by_clock $clock]]

    # A falling flop takes its predecessor's new value in the same cycle,
    # so it must follow a rising flop and then adds no shift stage.  Each
    # copy rides behind its own register, each input capture flop behind
    # the nearest rising flop without a copy.
    set followers {}
    if {$clock eq "ring_clk"} {
      set rising {}
      set falling {}
      foreach entry $flops {
        if {[falling_edge [lindex $entry 2]]} {
          lappend falling $entry
        } else {
          lappend rising $entry
        }
      }
      set rising_flops [lmap entry $rising {lindex $entry 2}]
      set captures {}
      foreach entry $falling {
        set source [data_source [lindex $entry 2]]
        if {$source in $rising_flops && ![dict exists $followers $source]} {
          dict set followers $source [lindex $entry 2]
        } else {
          lappend captures $entry
        }
      }
      set copies [dict size $followers]
      foreach entry $captures {
        lassign $entry x y flop
        set host ""
        foreach candidate $rising {
          lassign $candidate host_x host_y candidate_flop
          if {[dict exists $followers $candidate_flop]} {
            continue
          }
          set distance [expr {abs($host_x - $x) + abs($host_y - $y)}]
          if {$host eq "" || $distance < $nearest} {
            set host $candidate_flop
            set nearest $distance
          }
        }
        if {$host eq ""} {
          utl::error FLW 62 "no rising flop on $clock left for [$flop getName]"
        }
        dict set followers $host $flop
      }
      utl::info FLW 63 "$clock: [llength $rising] rising flops, $copies copies behind\
        their registers, [llength $captures] capture flops behind rising flops"
      set flops $rising
    }
    set total [llength $flops]
    set stripes [llength $chains]
    foreach chain $chains index [lsearch -all $chains *] {
      set first [expr {$index * $total / $stripes}]
      set last  [expr {($index + 1) * $total / $stripes - 1}]
      set order {}
      foreach entry [lrange $flops $first $last] {
        lassign $entry x y flop
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend order [list $row $key $flop]
      }
      set order [lsort -integer -index 1 $order]
      set order [lmap entry [lsort -integer -index 0 $order] {lindex $entry 2}]

      # pairs in place, ending on the last rising flop without a follower
      if {[dict size $followers]} {
        set end ""
        foreach flop $order {
          if {![dict exists $followers $flop] && ![string match *stage1* [$flop getName]]} {
            set end $flop
          }
        }
        if {$end eq ""} {
          utl::error FLW 64 "chain $chain has no rising flop to end on"
        }
        set place [lsearch -exact $order $end]
        set order [linsert [lreplace $order $place $place] end $end]
        set paired {}
        set same_edge 0
        set lone 0
        foreach flop $order {
          incr same_edge $lone
          lappend paired $flop
          set lone [expr {![dict exists $followers $flop]}]
          if {!$lone} {
            lappend paired [dict get $followers $flop]
          }
        }
        set order $paired
        utl::info FLW 65 "chain $chain: $same_edge same-edge hops between flops"
      }

      # A chain must not end on a synchronizer's first stage, which would
      # then drive a port.
      if {[string match *stage1* [[lindex $order end] getName]] && [llength $order] > 1} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
      }

      set previous [expr {[dict exists $chain_start $chain] ? [dict get $chain_start $chain] \
                            : [port_net scan_in\[$chain\]]}]
      foreach flop $order {
        [$flop findITerm SI] connect $previous
        set qn [[$flop findITerm QN] getNet]
        if {$qn eq "NULL"} {
          set qn [odb::dbNet_create $block [$flop getName]_scan]
          [$flop findITerm QN] connect $qn
        }
        set previous $qn
      }

      # The RTL ties scan_out; its driver goes once the port leaves it.
      set bterm [$block findBTerm scan_out\[$chain\]]
      set old [$bterm getNet]
      $bterm disconnect
      $bterm connect $previous
      if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[[$driver getMaster] getType] eq "CORE_TIEHIGH" ||
                [[$driver getMaster] getType] eq "CORE_TIELOW" ||
                [string match TIE* [[$driver getMaster] getName]]} {
              odb::dbInst_destroy $driver
            }
          }
          odb::dbNet_destroy $old
        } else {
          # The net that joins a partition to the top's stripe keeps the
          # port's name, which a netlist reader takes for the port bit.
          $old rename "scan_join_$chain"
        }
      }
      utl::info FLW 77 "chain $chain on $clock: [llength $order] flops"
    }
  }

  # ---------------------------------------------------------------- port buffers
  # Every scan port meets a buffer beside its pin, not a flop, so that the
  # chain ends see a known drive and load at the next level.
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $name - direction chain]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    # The port's own net keeps the port's name, which a netlist writer
    # takes for the port bit.
    set buffer [odb::dbInst_create $block $buffer_master scan_${direction}_buffer_$chain]
    $bterm disconnect
    if {[$net getName] eq $name} {
      $net rename scan_${direction}_core_$chain
    }
    set port_side [odb::dbNet_create $block $name]
    $bterm connect $port_side
    if {$direction eq "in"} {
      [$buffer findITerm A] connect $port_side
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_side
    }
    set pin_box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  global_connect
  utl::info FLW 79 "$buffered scan ports buffered"
}

# ---------------------------------------------------------------- reorder
# Sourced by the clock tree stage with scan_step "reorder".  Each chain keeps
# its flops and its ends, and is re-ordered so that the flops of one clock
# leaf follow each other, leaves in the order of the placed snake.  A hop
# inside a leaf sees almost no skew, so it needs no hold buffer.
if {$scan_step eq "reorder"} {

  proc single_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  # the net that drives a pin, followed back through plain buffers
  proc source_net {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [single_driver $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return $net
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
  }

  set moved 0
  set dropped 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] - chain]} {
      continue
    }

    # Chain 15 stays as stitched, since a re-order by leaf would part the
    # ring_clk copies from their registers.
    if {$chain == 15 && [$block findBTerm ring_clk] ne "NULL"} {
      utl::info FLW 66 "chain 15 on ring_clk kept as stitched"
      continue
    }

    # the port's own buffer, then back along SI from the last flop
    set end_pin $bterm
    set end_is_port 1
    set net [$bterm getNet]
    set driver [single_driver $net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set end_pin [[$driver getInst] findITerm A]
      set end_is_port 0
      set net [$end_pin getNet]
    }
    set flops {}
    while {1} {
      set driver [single_driver [source_net $net]]
      if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set flop [$driver getInst]
      set flops [linsert $flops 0 $flop]
      set net [[$flop findITerm SI] getNet]
    }
    if {[llength $flops] < 3} {
      continue
    }
    set start_net $net

    # leaves ranked by the mean place of their flops along the chain
    set position 0
    set leaves {}
    foreach flop $flops {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $position
      incr position
    }
    set position 0
    set order {}
    foreach flop $flops {
      set places [dict get $leaves [[[$flop findITerm CLK] getNet] getName]]
      set rank [expr {[tcl::mathop::+ {*}$places] / double([llength $places])}]
      lappend order [list $rank $position $flop]
      incr position
    }
    set order [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $order]] {lindex $entry 2}]
    if {[string match *stage1* [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    # re-stitch, then drop the buffers that fed nothing but an old SI
    set previous $start_net
    set old_nets {}
    foreach flop $order {
      set si [$flop findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    if {!$end_is_port} {
      lappend old_nets [$end_pin getNet]
    }
    $end_pin disconnect
    $end_pin connect $previous
    foreach old $old_nets {
      while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        set driver [single_driver $old]
        if {$loads || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set buffer [$driver getInst]
        set upstream [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        incr dropped
        set old $upstream
      }
    }
    incr moved
    utl::info FLW 86 "chain $chain re-ordered: [llength $order] flops on [dict size $leaves] clock leaves"
  }
  utl::info FLW 87 "$moved chains re-ordered by clock leaf, $dropped buffers dropped"
}
