# ==============================================================================
# routed_repair.tcl : hold and setup repair on extracted wires
# ==============================================================================

# Short shift paths lose a few ps of hold between the global-route estimate
# and the extracted wires. They are mended here, after detailed routing, with
# no margin, so that only the ends that miss get buffers.
define_process_corner -ext_model_index 0 X
repair_routed_timing -rounds 2 -hold_margin 0 -hold_args -hold_missed_only \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
