# ==============================================================================
# abstract.tcl : slice LEF and one corner's timing view
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_SOURCE).odb $::env(ABSTRACT_SOURCE)_abstract.sdc
read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
set_propagated_clock [all_clocks]

# The view counts from the clock pins, so source latency stays out of it
set_clock_latency -source 0 [all_clocks]

set corner $::env(ABSTRACT_CORNER)
write_timing_model -corner $corner -library_name sve_slice_$corner \
  $::env(ABSTRACT_DIR)/sve_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/sve_slice.lef
}
