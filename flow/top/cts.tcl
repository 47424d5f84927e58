# ==============================================================================
# cts.tcl : top clock nets made ready for the tree builder
# ==============================================================================

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------

# The platform estimates every clock wire at 51 ohm/um, the average of all
# layers. The tree is routed on M4 and above, so M5 (19 ohm/um) is used.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Slice insertion delay
# ------------------------------------------------------------------------------

# The tree builder takes each slice clock pin's insertion delay from the
# max_clock_tree_path arc of the slice view, and 0 where a view has none. It
# is logged for the run record. A view without the core clock's is refused.
source $::env(FLOW_DIR)/top/slice_clock.tcl
foreach view [concat $::env(ADDITIONAL_SLOW_LIBS) $::env(ADDITIONAL_FAST_LIBS)] {
  foreach pin {core_clk shift_clk} {
    set delay [view_insertion $view $pin]
    if {$delay ne {}} {
      puts [format "Slice insertion delay: %-10s %8.1f ps  %s" $pin $delay [file tail $view]]
    } elseif {$pin eq "core_clk"} {
      error "[file tail $view] gives no insertion delay for $pin"
    } else {
      puts [format "Slice insertion delay: %-10s     none     %s" $pin [file tail $view]]
    }
  }
}

# ------------------------------------------------------------------------------
# Clock net queries
# ------------------------------------------------------------------------------

# Cell that drives a net, or empty
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|CLKBUF)} [[$inst getMaster] getName]
}

# First cell behind a net that is not a buffer or inverter
proc tree_root {net} {
  global tree_root_of
  set name [$net getName]
  if {![info exists tree_root_of($name)]} {
    set driver [net_driver $net]
    if {$driver ne {} && [is_tree_cell $driver]} {
      set tree_root_of($name) [tree_root [[$driver findITerm A] getNet]]
    } elseif {$driver ne {}} {
      set tree_root_of($name) [$driver getName]
    } else {
      set tree_root_of($name) {}
    }
  }
  return $tree_root_of($name)
}

# ------------------------------------------------------------------------------
# Clock muxes at their ports
# ------------------------------------------------------------------------------

# Each functional clock enters the top through its mode mux, which roots the
# tree of every register behind it. The placer puts the mux at the centre of
# those registers, a long way from the port, so it is moved next to the port
# and the slices and registers branch from one point.
foreach port {core_clk apb_clk} {
  set bterm [$block findBTerm $port]
  set pin [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_tree_cell $inst]} {
      continue
    }
    set x [expr {[$pin xMin] < 10 * $unit ? [$pin xMax] + 2 * $unit : [$pin xMin] - 4 * $unit}]
    $inst setLocation $x [expr {([$pin yMin] + [$pin yMax]) / 2}]
    puts "Clock tree: [$inst getName] moved next to port $port"
  }
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on the tree of the slice pins, so they
# would be clocked well before the registers around them. Their clock pins
# are taken off here, and joined to the nearest register leaf of their own
# clock once the tree is built.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set root [tree_root [$iterm getNet]]
  if {$root eq {}} {
    error "[$inst getName]/clk has no driving cell"
  }
  lappend ::sram_clocks [list [$inst getName] $root]
  $iterm disconnect
}
puts "Clock tree: [llength $::sram_clocks] SRAM clock pins held off the tree"
