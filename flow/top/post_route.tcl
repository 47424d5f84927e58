# ==============================================================================
# post_route.tcl : routed repair, then the hold ECO
# ==============================================================================

source $::env(PROJECT_DIR)/tools/routed_repair.tcl
source $::env(FLOW_DIR)/top/hold_eco.tcl
