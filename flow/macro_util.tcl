# ==============================================================================
# macro_util.tcl : macro queries and placement helpers
# ==============================================================================

proc core_box {} {
  set block [ord::get_db_block]
  set unit  [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  return [list [expr {[$core xMin] / double($unit)}] [expr {[$core yMin] / double($unit)}] \
               [expr {[$core xMax] / double($unit)}] [expr {[$core yMax] / double($unit)}]]
}

# Instances of a master whose name matches a pattern, sorted by name
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {$found eq {}} {
    error "no instance of $master matches $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc find_macro {master pattern} {
  set found [find_macros $master $pattern]
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]]
}

# Lower-left corner of the placed outline, snapped down to the site and row
# grid, so a macro set against the north or east edge stays inside
proc place_at {inst x y orientation} {
  set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
  set y [expr {floor($y / 0.27 + 1e-6) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Edge of a placed macro that holds its signal pins: west, east, south or north
proc pin_edge {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  set south 0
  set north 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    incr [lindex {west east south north} $nearest]
  }
  set counts [list $west $east $south $north]
  return [lindex {west east south north} [lsearch -exact $counts [tcl::mathfunc::max {*}$counts]]]
}

# Rows removed over a list of boxes {left bottom right top}, in microns
proc clip_rows {cuts} {
  set block [ord::get_db_block]
  set unit  [$block getDbUnitsPerMicron]
  foreach row [$block getRows] {
    set box    [$row getBBox]
    set bottom [expr {[$box yMin] / double($unit)}]
    set top    [expr {[$box yMax] / double($unit)}]
    set pieces [list [list [expr {[$box xMin] / double($unit)}] [expr {[$box xMax] / double($unit)}]]]
    set changed 0
    foreach cut $cuts {
      lassign $cut cut_left cut_bottom cut_right cut_top
      if {$cut_top <= $bottom || $cut_bottom >= $top} {
        continue
      }
      set kept {}
      foreach piece $pieces {
        lassign $piece left right
        if {$cut_right <= $left || $cut_left >= $right} {
          lappend kept $piece
          continue
        }
        set changed 1
        if {$cut_left > $left} {
          lappend kept [list $left $cut_left]
        }
        if {$cut_right < $right} {
          lappend kept [list $cut_right $right]
        }
      }
      set pieces $kept
    }
    if {!$changed} {
      continue
    }

    set site   [$row getSite]
    set pitch  [$row getSpacing]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set name   [$row getName]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece left right
      set start [expr {int(ceil(($left * $unit - [lindex $origin 0]) / double($pitch)))}]
      set end   [expr {int(floor(($right * $unit - [lindex $origin 0]) / double($pitch)))}]
      if {$end - $start < 1} {
        continue
      }
      odb::dbRow_create $block ${name}_$index $site [expr {[lindex $origin 0] + $start * $pitch}] \
        [lindex $origin 1] $orient HORIZONTAL [expr {$end - $start}] $pitch
      incr index
    }
  }
}

# No rows in front of the pin edge, so neither cells nor taps stand there.
# Along the edge the keep-out runs on over the halo's corners.
proc pin_keepout {inst depth halo} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set left   [expr {[$box xMin] / double($unit)}]
  set bottom [expr {[$box yMin] / double($unit)}]
  set right  [expr {[$box xMax] / double($unit)}]
  set top    [expr {[$box yMax] / double($unit)}]
  switch [pin_edge $inst] {
    west  { set cut [list [expr {$left - $depth}] [expr {$bottom - $halo}] $left [expr {$top + $halo}]] }
    east  { set cut [list $right [expr {$bottom - $halo}] [expr {$right + $depth}] [expr {$top + $halo}]] }
    south { set cut [list [expr {$left - $halo}] [expr {$bottom - $depth}] [expr {$right + $halo}] $bottom] }
    north { set cut [list [expr {$left - $halo}] $top [expr {$right + $halo}] [expr {$top + $depth}]] }
  }
  clip_rows [list $cut]
}
