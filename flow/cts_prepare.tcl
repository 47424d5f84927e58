# ==============================================================================
# cts_prepare.tcl : clock wire values and macro clock pins
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, far above the layers that
# the tree is routed on, so the tree is sized for the clock routing layer.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would balance the SRAMs on a tree of their own and clock
# them well ahead of the registers. Their clock pins are taken off here and
# joined to the register tree once it is built (cts.tcl). Hardened blocks
# keep their pins, since their own trees must be balanced from the root.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match $::env(CLOCK_HELD_MACROS) [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock: [llength $::macro_clock_pins] macro clock pins held off the tree"
