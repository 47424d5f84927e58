# ==============================================================================
# routed_repair.tcl : hold and setup repair on extracted wires
# ==============================================================================

# Short shift paths lose a few ps of hold between the global-route estimate
# and the extracted wires. They are mended here, after detailed routing, with
# no margin, so that only the ends that miss get buffers.
define_process_corner -ext_model_index 0 X

# Setup margin (ps) and slew margin (percent of the limit) of a level that
# asks for them
set margins {}
if {[info exists ::env(ROUTED_SETUP_MARGIN)]} {
  lappend margins -setup_margin $::env(ROUTED_SETUP_MARGIN)
}
if {[info exists ::env(ROUTED_SLEW_MARGIN)]} {
  lappend margins -design_args [list -slew_margin $::env(ROUTED_SLEW_MARGIN)]
}

repair_routed_timing -rounds 4 -hold_margin 0 -hold_args -hold_missed_only \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] {*}$margins
