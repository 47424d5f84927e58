# ==============================================================================
# edge_buffers.tcl : port registers and buffers next to their pins
# ==============================================================================

# Global placement draws a port's cells toward the logic of its whole path,
# which may lie across the level, so the pin's net becomes a long wire that
# the level above drives or loads. For the ports that match
# PORT_BUFFER_PORTS, the port's own register (the one flop behind an input,
# or ahead of an output through one inverter at most) is fixed 1 um behind
# the spot PORT_BUFFER_DEPTH inside the core edge nearest to the pin, before
# the last global placement, which then places the logic around it. After
# that placement the port buffer goes on the spot, the register is released,
# and the legalizer spreads the cells of neighbouring pins over the rows.
#
# Sourced with edge_stage set to "registers" before the last global
# placement, and to "buffers" after it, behind port_buffers.tcl.

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# The port's register, and any inverter between it and the port's net, from
# the net that the register reads (input) or drives (output)
proc port_register {bterm net} {
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [net_loads $net]
    if {[llength $loads] == 1 && [is_flop [lindex $loads 0]]} {
      return $loads
    }
    return {}
  }
  set driver [net_driver $net]
  if {$driver eq {}} {
    return {}
  }
  if {[is_flop $driver]} {
    return [list $driver]
  }
  if {[regexp {^(INV|BUF)} [[$driver getMaster] getName]] && [llength [net_loads $net]] == 1} {
    set inner [net_driver [[$driver findITerm A] getNet]]
    if {$inner ne {} && [is_flop $inner]} {
      return [list $driver $inner]
    }
  }
  return {}
}

# Spot in front of a pin: axis, coordinate on it, inward sign, and the pin's
# centre
proc edge_spot {bterm depth} {
  set core [[ord::get_db_block] getCoreArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edges [list \
    [list [expr {$x - [$core xMin]}] x [expr {[$core xMin] + $depth}] 1] \
    [list [expr {[$core xMax] - $x}] x [expr {[$core xMax] - $depth}] -1] \
    [list [expr {$y - [$core yMin]}] y [expr {[$core yMin] + $depth}] 1] \
    [list [expr {[$core yMax] - $y}] y [expr {[$core yMax] - $depth}] -1]]
  return [concat [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 3] $x $y]
}

# A register shared by two ports stays where the first one put it
proc place_in_row {cell axis place x y status} {
  if {[$cell getPlacementStatus] eq "FIRM"} {
    return
  }
  if {$axis eq "x"} {
    set x $place
  } else {
    set y $place
  }
  set master [$cell getMaster]
  $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $cell setPlacementStatus $status
}

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set depth [expr {round($::env(PORT_BUFFER_DEPTH) * $unit)}]
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

# Registers fixed by the first stage are released, macros aside
if {$edge_stage eq "buffers"} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
      $inst setPlacementStatus PLACED
    }
  }
}

set placed 0
set registers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {![string match $::env(PORT_BUFFER_PORTS) $name] || $name in $clock_sources ||
      $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  lassign [edge_spot $bterm $depth] axis place inward x y
  set behind [expr {$place + $inward * $unit}]

  if {$edge_stage eq "registers"} {
    foreach cell [port_register $bterm $net] {
      place_in_row $cell $axis $behind $x $y FIRM
      incr registers
    }
    continue
  }

  set buffer [port_buffer $bterm]
  if {$buffer eq {}} {
    error "Ports: $name has no buffer of its own to place"
  }
  place_in_row $buffer $axis $place $x $y PLACED
  incr placed
  set inner [[$buffer findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]] getNet]
  foreach cell [port_register $bterm $inner] {
    place_in_row $cell $axis $behind $x $y PLACED
    incr registers
  }
}
if {$edge_stage eq "registers"} {
  puts "Ports: $registers port register cells fixed behind their pins"
} else {
  puts "Ports: $placed port buffers placed in front of their pins, $registers register cells behind them"
}
