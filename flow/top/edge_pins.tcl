# ==============================================================================
# edge_pins.tcl : host pins on the notch edge, DRAM pins under their slices
# ==============================================================================

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
lassign $::env(FLOORPLAN_NOTCH) notch_left notch_bottom notch_right notch_top

# ------------------------------------------------------------------------------
# DRAM ports: straight onto the slice pin of the same net
# ------------------------------------------------------------------------------

# Each top pin takes the slice pin's place, layer and width at the south edge,
# so the port reaches the slice with no wire of the top's own. Buffering the
# port would put a cell between them, so the nets are left untouched.
set dram 0
foreach bterm [$block getBTerms] {
  if {![regexp {^dram\d_} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set target {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sve_slice"} {
      set target $iterm
    }
  }
  if {$target eq {}} {
    error "[$bterm getName] reaches no slice pin"
  }
  set mpin  [lindex [[$target getMTerm] getMPins] 0]
  set shape [lindex [$mpin getGeometry] 0]
  set box   [$target getBBox]
  set width  [expr {([$box xMax] - [$box xMin]) / double($unit)}]
  set height [expr {([$box yMax] - [$box yMin]) / double($unit)}]
  place_pin -pin_name [$bterm getName] -layer [[$shape getTechLayer] getName] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {$height / 2}]] \
    -pin_size [list $width $height]
  $net setDoNotTouch 1
  incr dram
}

# ------------------------------------------------------------------------------
# Host ports and the core clock: the notch's west-facing edge
# ------------------------------------------------------------------------------

# The controller in the notch drives the host interface and its clock. The
# clock takes the edge's south end, nearest the die's centre; the response
# and request buses follow northward in bit order, alternately on M4 and M6,
# each 0.1 um short of the controller's obstruction.
set host [list core_clk]
foreach pattern {host_rsp_* host_req_*} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lappend host {*}[lsort -dictionary $names]
}

set step [expr {($notch_top - $notch_bottom) / [llength $host]}]
set index 0
foreach name $host {
  set layer [lindex {M4 M6} [expr {$index % 2}]]
  set y [expr {$notch_bottom + ($index + 0.5) * $step}]
  place_pin -pin_name $name -layer $layer -location [list [expr {$notch_left - 0.6}] $y] \
    -pin_size {1.0 0.032}
  incr index
}

puts "Pins: $dram DRAM pins on slice pins, $index pins on the notch edge"
