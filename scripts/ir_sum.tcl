# ============================================================================
# ir_sum.tcl
# Partition and top IR drops added per rail
# ============================================================================

source scripts/checks_lib.tcl
open_report $checks_out/ir/ir_sum.rpt

set rail_pct  3.0
set share_pct 1.5
set levels    {ndps_slice ndps_search ndps_top}

set files [lmap level $levels {format "%s/ir/ir_%s.fig" $checks_out $level}]
require_files {*}$files
set figures {}
foreach level $levels file $files {
  dict set figures $level [read_figures $file]
  if {[dict get $figures $level stage] ne $stage} {
    fail "stage $level" "$file is of stage [dict get $figures $level stage], not $stage"
  }
}
set nominal [dict get $figures ndps_top nominal_v]

# ---------------------------------------------------------------- levels
report_line [format "%-12s %12s %12s" level "VDD (%)" "VSS (%)"]
foreach level $levels {
  report_line [format "%-12s %12.3f %12.3f" $level \
    [expr {100.0 * [dict get $figures $level drop_VDD] / $nominal}] \
    [expr {100.0 * [dict get $figures $level drop_VSS] / $nominal}]]
}
report_line ""

# ---------------------------------------------------------------- rails
# A partition's worst point may sit anywhere under the top's worst one,
# so each partition's worst is added to the top's.
foreach net {VDD VSS} {
  set top [expr {100.0 * [dict get $figures ndps_top drop_$net] / $nominal}]
  foreach level {ndps_slice ndps_search} {
    set partition [expr {100.0 * [dict get $figures $level drop_$net] / $nominal}]
    set total [expr {$partition + $top}]
    judge {$total <= $rail_pct} "$net $level + top" [format \
      "%.3f %% + %.3f %% = %.3f %% of %.2f V against %.1f %%" $partition $top $total $nominal $rail_pct]
  }
  foreach level $levels {
    set drop [expr {100.0 * [dict get $figures $level drop_$net] / $nominal}]
    judge {$drop <= $share_pct} "$net share $level" [format "%.3f %% against %.1f %%" $drop $share_pct]
  }
}
finish
