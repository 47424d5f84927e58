# ==============================================================================
# report_timing.tcl : slack, clocks and area of a loaded stage
# ==============================================================================

# Writes $report_file for the loaded design, whose parasitics are already
# estimated or read. Corners are those of the flow (slow, fast).
proc report_stage {report_file} {
  set file [open $report_file w]
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]

  # ----------------------------------------------------------------------------
  # Slack by corner
  # ----------------------------------------------------------------------------

  puts $file "Slack (ps)"
  foreach corner {slow fast} {
    puts $file [format "  %-5s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }

  # ----------------------------------------------------------------------------
  # Cells: area, thresholds and hold buffers
  # ----------------------------------------------------------------------------

  set cells 0
  set area 0.0
  set slvt 0
  set hold_area 0.0
  set hold_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($unit) / $unit}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  puts $file "\nCells"
  puts $file [format "  cells %d  area %.1f um2  slvt %d (%.2f%%)  hold buffers %d (%.2f%% of area)" \
    $cells $area $slvt [expr {100.0 * $slvt / $cells}] $hold_cells [expr {100.0 * $hold_area / $area}]]
  close $file

  # ----------------------------------------------------------------------------
  # Clocks, limits and paths
  # ----------------------------------------------------------------------------

  report_design_area >> $report_file
  report_clock_skew -setup -corner slow >> $report_file
  report_clock_skew -hold -corner fast >> $report_file
  report_clock_latency -corner slow >> $report_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
  report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report_file
  report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report_file
  report_checks -path_delay max -corner slow -fields {fanout capacitance slew} -digits 1 >> $report_file
  report_checks -path_delay min -corner fast -fields {fanout capacitance slew} -digits 1 >> $report_file
}
