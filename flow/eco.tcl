# ============================================================================
# eco.tcl
# ECO stage on the routed database: electrical repair and router leftovers
# ============================================================================
# Not in the make chain yet. Its trial on the routed slice drove the
# router's first pass to about 305,000 violations, and the router stopped
# on the unchanged routed slice with DRT-1231 (routing record, section 4).
# Run by hand: DESIGN=NAME BUILD=build OUT=FOLDER openroad flow/eco.tcl,
# with FOLDER holding 5_2_route.odb and reports/route_drc.rpt.
# One round on 5_2_route.odb, written as 5_3_eco.odb:
#   - the scan enable and test mode trees are released from case analysis
#     and repaired against the extracted wires, like every other slew and
#     capacitance miss;
#   - a port that meets logic with no buffer between gets one;
#   - unchanged cells are locked while the new and resized ones are
#     legalized;
#   - every net whose pins changed or moved loses its wires, and so does
#     every net that the router's violation report names;
#   - the router and the fill run again.

source flow/lib/stage.tcl
read_corners

read_db $out/5_2_route.odb
set_dont_use $dont_use
read_built_sdc $sdc
timing_setup
set_routing_layers -signal M2-$max_layer -clock $clock_layers
set block [ord::get_db_block]

remove_fillers
# The extracted wires reach the timer through a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco_before.spef
read_spef $out/eco_before.spef

# ---------------------------------------------------------------- snapshot
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
report_check_types -max_slew -max_capacitance -violators > $out/reports/eco_electrical_before.rpt

global_route -start_incremental

# ---------------------------------------------------------------- repairs
# scan enable and test mode trees against the routed loads
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout 32 [current_design]
repair_design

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

# ---------------------------------------------------------------- legalize
# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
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
# nets named in the router's last violation report
set violations 0
if {[file exists $out/reports/route_drc.rpt]} {
  set report [open $out/reports/route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {![regexp {srcs:(.*)} $line - sources]} {
      continue
    }
    incr violations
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
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 91 "[dict size $reroute] nets rerouted, $violations router violations read"

global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt

# The router keeps the wires of every other net: only the nets without
# wires keep their guides.
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $reroute [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  }
}
utl::info FLW 93 "$kept routed nets kept as they are"
detailed_route -droute_end_iter 10 -or_seed 2 -verbose 1 \
  -output_drc $out/reports/eco_drc.rpt
check_antennas -report_file $out/reports/eco_antenna.rpt

filler_placement [concat $fill_cells {FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}]
check_placement -verbose
global_connect

write_db $out/5_3_eco.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco_after.spef
read_spef $out/eco_after.spef
read_built_sdc $sdc
report_check_types -max_slew -max_capacitance -violators > $out/reports/eco_electrical.rpt
report_corner_timing $out/reports eco
