# ==============================================================================
# report_place.tcl : timing and area of the placed level at SS
# ==============================================================================

set stage $::env(REPORT_STAGE)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb 3_place.sdc
estimate_parasitics -placement

# Picture and check read the layout as DEF
write_def $::env(RESULTS_DIR)/$stage.def

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
proc heading {report text} {
  set file [open $report a]
  puts $file "\n$text"
  close $file
}

report_units > $report
heading $report "Setup"
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
# Setup of core_clk alone: the constraints' other groups (test clocks,
# resets, port paths) are reported with the worst paths below
set core_tns 0.0
set core_wns 0.0
set core_failing 0
foreach path [find_timing_paths -path_group core_clk -path_delay max -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path slack]
  set core_tns [expr {$core_tns + $slack}]
  set core_wns [expr {min($core_wns, $slack)}]
  incr core_failing
}
heading $report [format "core_clk: wns %.1f tns %.1f failing ends %d" $core_wns $core_tns $core_failing]
heading $report "Hold"
report_wns -min -digits 1 >> $report
heading $report "Area"
report_design_area >> $report

heading $report "Worst ends of core_clk"
report_checks -path_delay max -path_group core_clk -group_path_count 40 -format end >> $report
heading $report "Worst paths"
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance} -digits 1 >> $report
