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
}
