# ============================================================================
# eco_revision_repair.tcl
# The ECO revision's repair round: the base's ECO stage (eco.tcl) with
# hold mended up to the base's own final hold slack
# ============================================================================

# The round mends hold up to ECO_HOLD_MARGIN (eco.mk: the base's final
# hold slack less 1 ps) in place of the level's 15 ps margin.  At 15 ps,
# eco-14's first round found no hold miss (+9.4 ps) and still put 39
# buffers on 37 endpoints of the base, which the base's threshold swap had
# left between +9.2 and 15 ps and which sign-off passes as they are.
# stage.tcl takes the level's margin from level_hold_margin, which the
# top's setup does not set.
source flow/lib/common.tcl
set setup_file flow/$::env(DESIGN)/setup.tcl
set stream [open $setup_file]
set setup_text [read $stream]
close $stream
if {[regexp -line {^\s*set\s+level_hold_margin\s} $setup_text]} {
  error "$setup_file sets level_hold_margin, which would override ECO_HOLD_MARGIN"
}
set margin [env_or ECO_HOLD_MARGIN ""]
if {![string is double -strict $margin] || $margin < 0} {
  error "ECO_HOLD_MARGIN '$margin' is not a margin in ps"
}
set level_hold_margin $margin
puts "eco_revision_repair: hold repaired up to $level_hold_margin ps"
source flow/eco.tcl
