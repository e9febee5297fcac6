# ============================================================================
# final.tcl
# Final stage: database, netlist and parasitics
# ============================================================================

source flow/lib/stage.tcl
read_corners

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
read_db $out/[env_or FINAL_INPUT 5_6_eco].odb
read_built_sdc $sdc

# Every port's net carries the port's name, which a netlist writer takes
# for the port bit.  A buffer added at a port could leave the name on the
# net behind it.
set renamed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name || [llength [$net getBTerms]] > 1} {
    continue
  }
  set other [[ord::get_db_block] findNet $name]
  if {$other ne "NULL"} {
    $other rename "[string map {[ _ ] {}} $name]_core"
  }
  $net rename $name
  incr renamed
}
utl::info FLW 97 "$renamed port nets renamed after their ports"

# ---------------------------------------------------------------- threshold swap
# Cells that the level names (final_vt_swap) take their SLVT twin.  The
# twin has the same footprint and pins, so no wire changes; a cell that is
# missing, already SLVT or whose twin differs in size stops the stage.
# An entry that names an output port stands for the cell that drives the
# port and, where that cell is a buffer, the cell that drives the
# buffer's input, since a scan chain's last register follows the
# placement while its port and port buffer do not.
proc final_port_path {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set cells {}
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  while {$net ne "NULL" && [llength $cells] < 2} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend cells [$driver getName]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return $cells
}
set vt_names {}
if {[info exists final_vt_swap]} {
  foreach name $final_vt_swap {
    if {[[ord::get_db_block] findBTerm $name] ne "NULL"} {
      set path [final_port_path $name]
      if {![llength $path]} {
        utl::error FLW 150 "final_vt_swap: no driver of port $name"
      }
      utl::info FLW 165 "final_vt_swap: port $name is driven through [join $path {, }]"
      lappend vt_names {*}$path
    } else {
      lappend vt_names $name
    }
  }
}
set vt_swapped 0
if {[llength $vt_names]} {
  foreach name $vt_names {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      utl::error FLW 150 "final_vt_swap: no cell $name"
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] - stem]} {
      utl::error FLW 151 "final_vt_swap: $name is [$master getName], not LVT or RVT"
    }
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
      utl::error FLW 151 "final_vt_swap: ${stem}SL missing or not of [$master getName]'s size"
    }
    $inst swapMaster $twin
    utl::info FLW 152 "$name [$master getName] -> ${stem}SL"
    incr vt_swapped
  }
}
utl::info FLW 153 "$vt_swapped cells swapped to SLVT"
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
# Without these the report below timed the routed top with no wires at
# all (+169.8 ps where sign-off read -626 ps).
read_spef -corner slow $out/6_final.spef
read_spef -corner fast $out/6_final.spef
# The port budgets take as reference the register whose clock arrives
# nearest the mean, chosen when the constraints are read: read before the
# SPEF, they chose by unrouted arrivals, and the slice's close-4 read
# -6.7 ps at an input port where the same database read +5.5 ps with the
# constraints read after it.
read_built_sdc $sdc
check_constrained
report_corner_timing $out/reports final
report_alloc_loop $out/reports/final_alloc_loop.rpt
report_utilization $out/reports/final_utilization.rpt
