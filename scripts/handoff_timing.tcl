# ============================================================================
# handoff_timing.tcl
# Hand-off timing reports of one level, mode and corner
# ============================================================================

source flow/lib/common.tcl

set level    $::env(HANDOFF_LEVEL)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set revision $::env(HANDOFF_REVISION)
set layout   $::env(HANDOFF_LAYOUT)
set views    $::env(HANDOFF_VIEWS)
set out      $::env(HANDOFF_OUT)
if {$mode ni {func shift} || $corner ni {slow fast typical}} {
  error "unknown mode $mode or corner $corner"
}
source flow/$level/setup.tcl
source flow/lib/place_lib.tcl
source flow/lib/route_lib.tcl
set_thread_count 1

# ---------------------------------------------------------------- inputs
# Slow is timed for setup, fast for hold and typical for both.  The kit's
# fakeram views are typical only, so every corner reads the same macro view.
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
set checks     [dict get {slow setup fast hold typical {setup hold}} $corner]
set libs [concat [kit_libs $kit_corner $vt_list] [macro_libs $macros]]
if {[info exists hard_blocks]} {
  foreach block $hard_blocks {
    lappend libs $views/$block/${block}_$corner.lib
  }
}
set database $layout/6_final.odb
set spef     $layout/6_final.spef
set sdc      constraints/$level/$mode.sdc
foreach file [concat $libs [list $database $spef $sdc]] {
  if {![file exists $file]} {
    utl::error FLW 120 "$file is missing"
  }
}

# ---------------------------------------------------------------- design
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $database
read_spef -corner $corner $spef
read_built_sdc $sdc

# ---------------------------------------------------------------- reports
# report_wns and report_tns clip at zero, so the worst slack is written
# beside them.
proc write_report {file check} {
  global level revision mode corner database spef sdc
  set delay [dict get {setup max hold min} $check]
  set stream [open $file w]
  puts $stream "$level, $revision revision, $mode mode, $corner corner, $check"
  puts $stream "database   $database"
  puts $stream "parasitics $spef"
  puts $stream "sdc        $sdc"
  puts $stream ""
  close $stream

  sta::redirect_string_begin
  report_worst_slack -$delay -digits 1
  report_wns -$delay -digits 1
  report_tns -$delay -digits 1
  set totals [sta::redirect_string_end]
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  set stream [open $file a]
  puts $stream [string trim $totals]
  puts $stream [string trim $annotation]
  puts $stream ""
  close $stream

  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 1 >> $file
  report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout input_pin} \
    -digits 1 >> $file

  # An empty report is an error, never a hand-off report.
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach {label pattern} {"worst slack" {(?n)^worst slack } wns {(?n)^wns } tns {(?n)^tns } \
                           paths {Startpoint: }} {
    if {![regexp $pattern $text]} {
      utl::error FLW 121 "$file has no $label section"
    }
  }
  utl::info FLW 122 "[lindex [regexp -inline {(?n)^worst slack .*$} $text] 0] in $file"
}

foreach check $checks {
  write_report $out/timing_${mode}_${corner}_$check.rpt $check
}
