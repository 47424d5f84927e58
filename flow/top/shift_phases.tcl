# ==============================================================================
# shift_phases.tcl : shift clock phases matched at the slice pins
# ==============================================================================

# Latency in ps of shift_clk PHASE at its slice pin, midway between early and
# late, at the first scene. The four slices are identical copies, so equal
# latencies at their pins give equal latencies at their flops.
proc shift_phase_latency {phase} {
  set clock [lindex [get_clocks shift_clk$phase] 0]
  set scene [lindex [sta::scenes] 0]
  set pin [get_pins u_slice$phase/shift_clk]
  with_output_to_variable text [list report_arrival -scene [$scene name] -digits 3 $pin]
  set head "(shift_clk$phase ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of shift_clk$phase at u_slice$phase/shift_clk"
  }
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  return [expr {($early + $late) / 2 - $edge}]
}

proc shift_phase_report {} {
  set latencies {}
  for {set phase 0} {$phase < 4} {incr phase} {
    lappend latencies [shift_phase_latency $phase]
  }
  set spread [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
  puts [format "Shift phases: latency %s ps at the slice pins, spread %.1f ps" \
          [join [lmap latency $latencies {format %.1f $latency}] " / "] $spread]
  return $latencies
}

# Delay cells go in front of the pins of the earlier phases until each lies
# within TOLERANCE below the latest phase as first measured. The target is
# not moved, so the phases cannot overtake one another in turn. The cells are
# kept from later repairs.
proc match_shift_phases {cell tolerance} {
  set block [ord::get_db_block]
  set unit  [$block getDbUnitsPerMicron]
  set latencies [shift_phase_report]
  set target [tcl::mathfunc::max {*}$latencies]
  set added 0
  for {set phase 0} {$phase < 4} {incr phase} {
    set pin [[$block findInst u_slice$phase] findITerm shift_clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {[$box yMax] / double($unit) + 2.0}]
    while {$target - [shift_phase_latency $phase] > $tolerance} {
      if {[incr added] > 40} {
        error "shift_clk$phase is still early after 40 delay cells"
      }
      set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins u_slice$phase/shift_clk] \
                  -location [list $x $y] -buffer_name shift_phase${phase}_delay \
                  -net_name shift_phase${phase}_delay]
      set_dont_touch $inst
      estimate_parasitics -placement
    }
  }
  shift_phase_report
  puts "Shift phases: $added delay cells of $cell added"
}

# ------------------------------------------------------------------------------
# Divider flops on one leaf
# ------------------------------------------------------------------------------

# Buffers of the tree between a net and the clock port, or -1 if the way
# back meets another cell
proc tree_depth {net} {
  set depth 0
  while {[set driver [net_driver $net]] ne {}} {
    if {![is_tree_cell $driver]} {
      return -1
    }
    set net [[$driver findITerm A] getNet]
    incr depth
  }
  return $depth
}

# The tree builder balances the test clock across the divider only where it
# recognizes a divider output, which phase 0 is (it reaches the top's own
# clock muxes) and phase 1 is not (it reaches only its test_mode mux). It then
# delays the second flop's clock by the depth of phase 0's tree, about 30
# buffers, and phases 1 and 3 arrive over 600 ps late. Both flops are moved
# onto the shallower leaf, and the buffers left without a load go.
proc join_divider_clocks {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match *u_shift_clock_divider* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend pins [$inst findITerm CLK]
    }
  }
  if {[llength $pins] != 2} {
    error "expected two divider flops, found [llength $pins]"
  }
  set best {}
  foreach pin $pins {
    set depth [tree_depth [$pin getNet]]
    if {$depth < 0} {
      error "[[$pin getInst] getName]/CLK is not on a buffer tree"
    }
    puts "Divider clock: [[$pin getInst] getName] behind $depth buffers"
    if {$best eq {} || $depth < [lindex $best 1]} {
      set best [list [$pin getNet] $depth]
    }
  }
  set leaf [lindex $best 0]
  set removed 0
  foreach pin $pins {
    set net [$pin getNet]
    if {[$net getName] eq [$leaf getName]} {
      continue
    }
    $pin disconnect
    $pin connect $leaf
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [net_driver $net]
      if {$driver eq {} || ![is_tree_cell $driver]} {
        break
      }
      set next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $next
    }
  }
  puts "Divider clock: both flops on [$leaf getName], $removed buffers removed"
}
