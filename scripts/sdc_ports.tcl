# ============================================================================
# sdc_ports.tcl
# Port constraints and slacks of one SDC
# ============================================================================

source flow/lib/common.tcl

set level  $::env(PORTS_LEVEL)
set layout $::env(PORTS_LAYOUT)
set views  $::env(PORTS_VIEWS)
set sdc    $::env(PORTS_SDC)
set output $::env(PORTS_OUT)
set corner [env_or PORTS_CORNER slow]
set plain  [env_or PORTS_PLAIN 0]
source flow/$level/setup.tcl
file delete -force $output

# ---------------------------------------------------------------- design
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
set libs [concat [kit_libs $kit_corner $vt_list] [macro_libs $macros]]
if {[info exists hard_blocks]} {
  foreach block $hard_blocks {
    lappend libs $views/$block/${block}_$corner.lib
  }
}
foreach lib $libs {
  read_liberty $lib
}

# The committed SDC is read in OpenROAD from the database, as sign-off
# reads it: sdc.tcl leaves macros out of the mean arrival only where it
# finds the database, and in plain sta it counted the fakeram clock pins
# and named another register.  The written SDC is read in plain sta from
# the netlist of the same layout.
if {[info commands ord::get_db] ne ""} {
  read_db $layout/6_final.odb
} else {
  read_verilog $layout/6_final.v
  link_design $design_name
}
read_spef $layout/6_final.spef

# ---------------------------------------------------------------- constraints
# A plain read must not find the sign-off command's procedures afterwards.
set ::clock_tree_built 1
read_sdc $sdc
if {$plain && [info commands at_mean_arrival] ne ""} {
  error "$sdc loaded at_mean_arrival"
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- report
set written $output.sdc
write_sdc -no_timestamp $written
set stream [open $written]
set delays [lsort [regexp -all -inline -line {^set_(?:input|output)_delay .*$} [read $stream]]]
close $stream
file delete $written
if {![llength $delays]} {
  error "$sdc sets no port delay"
}

set clock_ports [get_ports -quiet [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
set lines {}
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
                [concat [all_inputs] [all_outputs]]] {
  if {$port in $clock_ports} {
    continue
  }
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set line [format "%-6s %-28s" [get_property $port direction] [get_full_name $port]]
  foreach delay {max min} {
    set path [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
    set slack none
    if {[llength $path]} {
      set slack [format %.3f [get_property [lindex $path 0] slack]]
    }
    append line [format "  %s %10s" $delay $slack]
  }
  lappend lines $line
}

set stream [open $output w]
puts $stream [join $delays \n]
puts $stream [join $lines \n]
close $stream
puts "[llength $delays] port delays, [llength $lines] ports in $output"
