# ==============================================================================
# post_cts.tcl : SRAM clocks, shift phases and repair after the tree
# ==============================================================================

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------

# The tree is new, so roots are traced again
array unset ::tree_root_of

# Leaf nets of the tree: driven by a buffer or inverter, and clocking registers
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq {} || ![is_tree_cell $driver]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^(SDF|DFF|ASYNC)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaves [list $net $driver]
      break
    }
  }
}

# Each SRAM gets a clock buffer of its own beside its clock pin, of the same
# cell as the nearest register leaf's driver and fed from that driver's
# input. Hung on the leaf itself (top route 6), a staging SRAM's clock pin
# lay 127.5 um from the leaf's driver, so its clock came late and its input
# paths missed hold, and the hold cells put on them then missed setup.
set index 0
foreach entry $::sram_clocks {
  lassign $entry name root
  set iterm [[$block findInst $name] findITerm clk]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  set best_driver {}
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net driver
    if {[tree_root $net] ne $root} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_driver $driver
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "$name/clk: no register leaf behind $root"
  }
  set parent [[$best_driver findITerm A] getNet]
  if {$parent eq "NULL" || $parent eq {}} {
    error "$name/clk: the leaf driver [$best_driver getName] has no input net"
  }
  set buffer [odb::dbInst_create $block [$best_driver getMaster] sram_clock_buf_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Beside the pin, outside the macro: west of a pin on the west edge, else
  # east. The detailed placement after repair makes the place legal.
  set macro [[$block findInst $name] getBBox]
  set width [[$best_driver getMaster] getWidth]
  if {abs($x - [$macro xMin]) < abs($x - [$macro xMax])} {
    set buffer_x [expr {[$macro xMin] - 2 * $width}]
  } else {
    set buffer_x [expr {[$macro xMax] + $width}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  lassign [$best_driver getLocation] driver_x driver_y
  puts [format "Clock tree: %s/clk on %s (%s) from %s, whose leaf driver stands %.1f um from the pin" \
          $name [$net getName] [[$best_driver getMaster] getName] [$parent getName] \
          [expr {$best_distance / double($unit)}]]
  incr index
}
global_connect

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Slice core clock pins
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/slice_clock.tcl
balance_slice_clocks $::env(SLICE_CLOCK_CELL) $::env(SLICE_CLOCK_TOLERANCE) $::env(SLICE_CLOCK_LEAD)

# ------------------------------------------------------------------------------
# Shift clock phases
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/top/shift_phases.tcl
join_divider_clocks
estimate_parasitics -placement
match_shift_phases $::env(SHIFT_PHASE_CELL) $::env(SHIFT_PHASE_TOLERANCE)

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The tree before repair is kept, so that its paths can be read again
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_cts_unrepaired.sdc

# The kit's delay cells (HB*xp67), which the platform bars with every other
# fractional drive, give several times a buffer's delay for its area, so the
# RVT ones are freed for the hold repair, and the share of buffers is raised.
# Setup is repaired first with them still barred: freed for both, they also
# took the place of 8,393 port and repair buffers, which then counted as
# hold cells.
repair_timing_helper -setup -max_buffer_percent 40
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
