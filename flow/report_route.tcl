# ==============================================================================
# report_route.tcl : timing of a stage from the tree to global route
# ==============================================================================

set stage $::env(REPORT_STAGE)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Before global routing, clock wires are estimated as in the tree step
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}

source $::env(FLOW_DIR)/report_timing.tcl
report_stage $::env(REPORTS_DIR)/${stage}_timing.rpt

# Picture and checks read the layout as DEF
write_def $::env(RESULTS_DIR)/$stage.def
