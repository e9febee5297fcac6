# ============================================================================
# eco_round5.tcl
# Fifth ECO round of a partition: room around what the fourth round left
# ============================================================================

# The fourth round keeps the router out of a macro's edge where a
# violation against the macro outlived the third, unless the macro has
# pins on that layer along that edge; such a violation's net is then
# routed again alone.  The slice's close-8 ended its fourth round with
# one M4 spacing 21 nm outside SRAM bank 3's west edge, where M4 holds
# the bank's pins.  This round is the ECO stage of flow/eco.tcl as its
# third round runs it: the wires of every signal net on a standard cell
# within 2 um of each violation that the fourth round left are freed, and
# no edge is blocked.  The macro-edge rounds are set to begin after it,
# which a partition's setup leaves at the default; the top has its own
# stages after its fourth round and does not run this one.
# A level whose setup names its own macro-edge round would override the
# setting below when eco.tcl reads the setup, so such a level stops here.
set setup_file flow/$::env(DESIGN)/setup.tcl
set channel [open $setup_file]
set setup_text [read $channel]
close $channel
if {[regexp {eco_macro_edge_round} $setup_text]} {
  error "eco_round5.tcl: $setup_file sets eco_macro_edge_round"
}
if {![info exists ::env(ECO_ROUND)] || $::env(ECO_ROUND) ne "5"} {
  error "eco_round5.tcl: ECO_ROUND must be 5"
}
set eco_macro_edge_round 6
source flow/eco.tcl
