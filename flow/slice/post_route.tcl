# ==============================================================================
# post_route.tcl : routed repair, then the input hold ECO
# ==============================================================================

source $::env(PROJECT_DIR)/tools/routed_repair.tcl
source $::env(FLOW_DIR)/slice/hold_eco.tcl
