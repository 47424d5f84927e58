# ==============================================================================
# report_route.tcl : extracted timing of the routed top
# ==============================================================================

set stage $::env(REPORT_STAGE)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# One set of extraction rules serves every corner, and each scene reads the
# parasitics on its own, so that hold at the fast corner is timed as signed off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stage.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/$stage.spef
}

# ------------------------------------------------------------------------------
# Slack of each scene
# ------------------------------------------------------------------------------

set summary [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
foreach scene [sta::scenes] {
  set name [$scene name]
  foreach {side check} {max setup min hold} {
    puts $summary [format "%-24s %10.1f" ${check}_wns_${name}_ps [worst_slack -$side -scene $name]]
    puts $summary [format "%-24s %10.1f" ${check}_tns_${name}_ps [total_negative_slack -$side -scene $name]]
  }
}

# ------------------------------------------------------------------------------
# Shift phases and area, fill and taps left out
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/shift_phases.tcl
set latencies [shift_phase_report]
for {set phase 0} {$phase < 4} {incr phase} {
  puts $summary [format "%-24s %10.1f" shift_phase${phase}_latency_ps [lindex $latencies $phase]]
}
puts $summary [format "%-24s %10.1f" shift_phase_spread_ps \
                 [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *SPACER* [$master getType]] || [string match *WELLTAP* [$master getType]]
      || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $unit / $unit}]
}
puts $summary [format "%-24s %10.1f" design_area_um2 $area]
close $summary

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
report_clock_skew > $report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
