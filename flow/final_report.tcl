# ==============================================================================
# final_report.tcl : extracted timing of the routed level at each corner
# ==============================================================================

# The stock report reads the parasitics once, for the first corner alone, and
# leaves the fast corner's hold a few ps off. Each corner reads them again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(FLOW_DIR)/report_timing.tcl
report_stage $::env(REPORTS_DIR)/6_final_timing.rpt
