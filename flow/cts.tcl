# ==============================================================================
# cts.tcl : macro clocks, port budgets and repair after the tree
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ------------------------------------------------------------------------------

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# Leaf nets of the tree under a root net, with their inversion count. A leaf
# net drives register clock pins. The walk stays out of clock gates, whose
# branches run on their own enables.
proc tree_leaves {root} {
  set leaves {}
  set queue [list [list $root 0]]
  set seen [dict create [$root getName] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            set invert [string match *INV* [[$inst getMaster] getName]]
            lappend queue [list $next [expr {$inversions + $invert}]]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves [list $net $inversions]
    }
  }
  return $leaves
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set macro_index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set root [$block findNet $net_name]
  lassign [location $iterm] pin_x pin_y

  set best NULL
  set best_driver NULL
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    lassign $leaf net inversions
    set driver [leaf_driver $net]
    if {$inversions % 2 || $driver eq "NULL"} {
      continue
    }
    lassign [location $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_driver $driver
      set best_distance $distance
    }
  }

  # A net with no tree below it takes its pin back as it was, and a leaf
  # driven from outside the tree takes the pin itself
  if {$best eq "NULL"} {
    $iterm connect $root
    puts "Clock: $inst_name/$pin_name back on [$root getName]"
    continue
  }
  if {![is_tree_cell [$best_driver getInst]]} {
    $iterm connect $best
    puts "Clock: $inst_name/$pin_name on [$best getName]"
    continue
  }

  # The macro gets a buffer of its own, of the leaf driver's cell and fed
  # from that driver's input. On the leaf itself, an SRAM's clock pin slowed
  # the edges of the registers beside it to 61 ps at TT, over the 60 ps limit.
  set driver_inst [$best_driver getInst]
  set master [$driver_inst getMaster]
  set buffer [odb::dbInst_create $block $master macro_clock_buf_$macro_index]
  set net [odb::dbNet_create $block macro_clock_$macro_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver_inst findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Beside the pin, outside the macro; the detailed placement after repair
  # makes the place legal
  set macro [[$iterm getInst] getBBox]
  if {abs($pin_x - [$macro xMin]) < abs($pin_x - [$macro xMax])} {
    set buffer_x [expr {[$macro xMin] - 2 * [$master getWidth]}]
  } else {
    set buffer_x [expr {[$macro xMax] + [$master getWidth]}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s/%s on %s (%s), beside the leaf %s %.1f um away" $inst_name $pin_name \
          [$net getName] [$master getName] [$best getName] \
          [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr macro_index
}
global_connect

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which the
# constraints read from the tree once it is marked built.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair at both corners
# ------------------------------------------------------------------------------

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
