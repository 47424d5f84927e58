# ==============================================================================
# flat_timing.tcl : top and slices timed flat, one mode and corner
# ==============================================================================

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out    $::env(CHECK_OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set ::env(SIGNOFF_MODE) $mode
file mkdir $out

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design sve_top

# A level without parasitics is timed with ideal wires and reported so
set parasitics {}
if {[file exists $::env(CHECK_TOP_SPEF)]} {
  read_spef $::env(CHECK_TOP_SPEF)
  lappend parasitics top
}
if {[file exists $::env(CHECK_SLICE_SPEF)]} {
  foreach slice $slices {
    read_spef -path $slice $::env(CHECK_SLICE_SPEF)
  }
  lappend parasitics slice
}

# Port budgets count from the mean clock arrival once the trees exist
set ::clock_tree_built 1
read_sdc $::env(CHECK_TOP_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set result [open $out/result.txt w]
puts $result [format "mode        %s" $mode]
puts $result [format "corner      %s" $corner]
puts $result [format "parasitics  %s" [expr {[llength $parasitics] ? [join $parasitics ,] : "none"}]]
puts $result [format "setup_ns    %.4f" [expr {$setup / 1e-9}]]
puts $result [format "hold_ns     %.4f" [expr {$hold / 1e-9}]]
puts $result [format "setup_tns   %.4f" [expr {[sta::total_negative_slack_cmd max] / 1e-9}]]
puts $result [format "hold_tns    %.4f" [expr {[sta::total_negative_slack_cmd min] / 1e-9}]]

report_checks -path_delay max -group_path_count 10 -format end > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $out/hold_ends.rpt
report_checks -path_delay max -fields {slew cap input_pins} -digits 3 > $out/setup_path.rpt
report_checks -path_delay min -fields {slew cap input_pins} -digits 3 > $out/hold_path.rpt

# ------------------------------------------------------------------------------
# Shift clock arrival at each slice's flops
# ------------------------------------------------------------------------------

# Mean propagated arrival of the rising clock edge at the slice's register
# clock pins, clock edge time included
if {$mode eq "shift"} {
  foreach slice $slices {
    set sum 0.0
    set count 0
    set names {}
    foreach pin [get_pins $slice/*/CLK] {
      if {![get_property $pin is_register_clock]} {
        continue
      }
      foreach clock [get_property $pin clocks] {
        dict set names [get_name $clock] 1
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} {
        continue
      }
      set sum [expr {$sum + [sta::time_ui_sta $arrival] / 1e-9}]
      incr count
    }
    if {$count == 0} {
      puts $result [format "arrival     %s none" $slice]
    } else {
      puts $result [format "arrival     %s %.4f %d" $slice [expr {$sum / $count}] $count]
    }
    puts $result [format "clocks      %s %s" $slice [join [lsort [dict keys $names]] ,]]
  }
}
close $result
