# ==============================================================================
# edge_pins.tcl : host pins on the notch edge, DRAM pins under their slices
# ==============================================================================

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
lassign $::env(FLOORPLAN_NOTCH) notch_left notch_bottom notch_right notch_top

# ------------------------------------------------------------------------------
# DRAM ports: straight onto the slice pin of the same net
# ------------------------------------------------------------------------------

# Each top pin lies on the die edge straight below the slice pin of its net,
# on the same layer and at the same width, so the port buffer in the strip
# between them needs no wire along the edge.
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
  $net setDoNotTouch 0
  incr dram
}

# ------------------------------------------------------------------------------
# Host ports and the core clock: the notch's west-facing edge
# ------------------------------------------------------------------------------

# The controller in the notch drives the host interface and its clock. The
# clock takes the edge's south end, nearest the die's centre; the response
# and request buses follow northward in bit order, alternately on M4 and M6,
# each 0.1 um short of the controller's obstruction. Every pin lies on a track
# of its layer at the layer's own width, as the router's rules require, and
# each layer's pins are spread evenly over its tracks along the edge.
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

set tech [[ord::get_db] getTech]
set layers {M4 M6}
foreach layer $layers {
  set tech_layer [$tech findLayer $layer]
  set pin_width($layer) [expr {[$tech_layer getWidth] / double($unit)}]
  set layer_tracks($layer) {}
  foreach y [[$block findTrackGrid $tech_layer] getGridY] {
    set y [expr {$y / double($unit)}]
    if {$y > $notch_bottom + 0.1 && $y < $notch_top - 0.1} {
      lappend layer_tracks($layer) $y
    }
  }
  set pin_count($layer) [expr {([llength $host] + 1 - [lsearch $layers $layer]) / 2}]
}

set index 0
foreach name $host {
  set layer [lindex $layers [expr {$index % 2}]]
  set slot [expr {$index / 2}]
  set track [expr {int(($slot + 0.5) * [llength $layer_tracks($layer)] / $pin_count($layer))}]
  place_pin -pin_name $name -layer $layer -location [list [expr {$notch_left - 0.6}] [lindex $layer_tracks($layer) $track]] \
    -pin_size [list 1.0 $pin_width($layer)]
  incr index
}

puts "Pins: $dram DRAM pins on slice pins, $index pins on the notch edge"
