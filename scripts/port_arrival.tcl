# ============================================================================
# port_arrival.tcl
# Report: clock arrival at a level's port registers at the slow corner
# ============================================================================
#
# A diagnostic report of the flow, not a sign-off check.  It lists every
# register that an input port reaches or that reaches an output port
# (scan and clock ports left out), with its clock arrival at SS and its
# distance from the mean arrival of all clock pins, the figure behind
# sign-off's port-register skew.  Wires are the global route's estimates,
# or a SPEF when one is given.
#
# usage: DESIGN=level BUILD=dir DB=database [SPEF=file] [OUT=report]
#        openroad -no_init -exit scripts/port_arrival.tcl

source flow/lib/common.tcl
set design $::env(DESIGN)
set build  $::env(BUILD)
source flow/$design/setup.tcl
source flow/lib/route_lib.tcl
source flow/lib/place_lib.tcl
foreach lib $lib_setup {
  read_liberty $lib
}
if {[info exists hard_blocks]} {
  foreach block $hard_blocks {
    read_liberty $build/$block/${block}_slow.lib
  }
}
read_db $::env(DB)
read_built_sdc constraints/$design/func.sdc
timing_setup
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -global_routing
}

# ---------------------------------------------------------------- port registers
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk ring_clk scan_en test_mode}} {
    lappend inputs $port
  }
}
set names {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] \
                    [get_fanin -to [all_outputs] -startpoints_only]] {
  if {![get_property $pin is_port]} {
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
}
set arrivals {}
foreach name [lsort -unique $names] {
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq ""} {
    continue
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    lappend arrivals [list $name $arrival]
  }
}
if {![llength $arrivals]} {
  error "no port register with a clock arrival"
}

# ---------------------------------------------------------------- all clock pins
set sum 0.0
set count 0
foreach clock_pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
set mean [expr {$sum / $count}]

# ---------------------------------------------------------------- report
set out [expr {[info exists ::env(OUT)] ? [open $::env(OUT) w] : "stdout"}]
puts $out [format "clock pins %d, mean arrival at SS %.1f ps" $count $mean]
puts $out [format "port registers %d, latest %+.1f ps and earliest %+.1f ps from that mean" \
  [llength $arrivals] \
  [expr {[tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]] - $mean}] \
  [expr {[tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 1}]] - $mean}]]
foreach entry [lsort -real -decreasing -index 1 $arrivals] {
  lassign $entry name arrival
  puts $out [format "%-56s %7.1f %+7.1f" $name $arrival [expr {$arrival - $mean}]]
}
if {$out ne "stdout"} {
  close $out
}
