# ==============================================================================
# slice_clock.tcl : slice core clock pins balanced against the top's registers
# ==============================================================================

# The tree builder balances each slice's core_clk pin by the insertion delay
# that the slice view gives, on estimated wires, and the routed top drifts
# from it by tens of ps either way. Delay cells go in front of each slice pin
# until the slice's registers (pin latency plus the view's insertion delay)
# lie within TOLERANCE of the top's mean arrival at the slow corner plus
# LEAD. The slices' DRAM inputs lose setup when the slices are early and
# their combinational DRAM outputs (dram_req_valid, dram_rsp_ready) when they
# are late. With LEAD at 0 the routed top missed at the inputs by 33 ps, at
# 80 ps at the outputs by 22 ps, so LEAD sits between (top route 4). The
# cells are kept from later repairs.

# Insertion delay in ps of a slice view's clock pin, from its
# max_clock_tree_path arc, or empty
proc view_insertion {view pin} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set arc [string first "max_clock_tree_path" $text $start]
  if {$start >= 0 && $arc >= 0 && ($end < 0 || $arc < $end)
      && [regexp -start $arc {values\("([-0-9.]+)} $text -> delay]} {
    return $delay
  }
  return {}
}

proc slow_scene {} {
  foreach scene [sta::scenes] {
    if {[string match *slow* [$scene name]]} {
      return $scene
    }
  }
  return [lindex [sta::scenes] 0]
}

# Latency in ps of core_clk at a slice pin, midway between early and late
proc slice_core_latency {slice} {
  set scene [slow_scene]
  with_output_to_variable text [list report_arrival -scene [$scene name] -digits 3 [get_pins $slice/core_clk]]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of core_clk at $slice/core_clk"
  }
  return [expr {($early + $late) / 2}]
}

proc balance_slice_clocks {cell tolerance lead} {
  set block [ord::get_db_block]
  set unit  [$block getDbUnitsPerMicron]
  set mean [mean_clock_arrival core_clk [[slow_scene] name]]
  set target [expr {$mean + $lead - [view_insertion [lindex $::env(ADDITIONAL_SLOW_LIBS) 0] core_clk]}]
  puts [format "Slice clocks: top registers at %.1f ps, slice pins wanted at %.1f ps" $mean $target]
  set added 0
  for {set index 0} {$index < 4} {incr index} {
    set slice u_slice$index
    set before [slice_core_latency $slice]
    set pin [[$block findInst $slice] findITerm core_clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {[$box yMax] / double($unit) + 2.0}]
    while {$target - [slice_core_latency $slice] > $tolerance} {
      if {[incr added] > 40} {
        error "$slice/core_clk is still early after 40 delay cells"
      }
      set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $slice/core_clk] \
                  -location [list $x $y] -buffer_name ${slice}_clock_delay \
                  -net_name ${slice}_clock_delay]
      set_dont_touch $inst
      estimate_parasitics -placement
    }
    puts [format "Slice clocks: %s/core_clk from %.1f to %.1f ps" $slice $before [slice_core_latency $slice]]
  }
  puts "Slice clocks: $added delay cells of $cell added"
}
