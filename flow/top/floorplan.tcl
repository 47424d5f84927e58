# ==============================================================================
# floorplan.tcl : top outline, notch, channels and divider patch
# ==============================================================================

source $::env(FLOW_DIR)/macro_util.tcl

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

lassign $::env(FLOORPLAN_NOTCH) notch_left notch_bottom notch_right notch_top
lassign $::env(FLOORPLAN_SLICE) slice_width slice_height
set channel $::env(FLOORPLAN_CHANNEL)

# ------------------------------------------------------------------------------
# Rows: none in the notch, over the slices or in their channels
# ------------------------------------------------------------------------------

# The slices are placed later, so their outlines are taken from the floorplan.
# A channel under 14 um wide would hold rows without taps, so it is kept plain.
# The strip under the slices keeps its rows across the die for the DRAM port
# buffers. The notch takes two rows more on its open sides, whose rails its
# obstructions would cut off from the grid.
set strip $::env(FLOORPLAN_SOUTH_STRIP)
set feed  [lindex $::env(FLOORPLAN_BAND) 0]
set margin 0.54
set cuts [list [list [expr {$notch_left - $margin}] [expr {$notch_bottom - $margin}] $notch_right $notch_top]]
set pitch [expr {floor(($slice_width + $channel) / 0.432 + 1e-6) * 0.432}]
for {set index 0} {$index < 4} {incr index} {
  set left [expr {$index * $pitch}]
  lappend cuts [list [expr {$left - $channel}] $strip [expr {$left + $slice_width + $channel}] $feed]
}

# The strip's lowest rail would lie on the die's edge, where the DRAM pins
# keep the M5 straps away, so it would have no via up: the strip starts one
# row higher (the top's VSS dropped 3.2% in shift and 2.3% at full rate on
# that row's cells, top route 5)
set die_right [expr {[[$block getDieArea] xMax] / double($unit)}]
lappend cuts [list 0 0 $die_right 0.27]

clip_rows $cuts

# ------------------------------------------------------------------------------
# Notch: the controller's area
# ------------------------------------------------------------------------------

create_blockage -region [list $notch_left $notch_bottom $notch_right $notch_top]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  create_obstruction -region [list $notch_left $notch_bottom $notch_right $notch_top] -layer $layer
}

# ------------------------------------------------------------------------------
# Shift clock divider at the die's centre line, on the band
# ------------------------------------------------------------------------------

# Its four outputs then have trunks of matched length to the slices. The
# test_mode muxes behind it stand in the same fence, so that every trunk
# starts there.
lassign $::env(FLOORPLAN_DIVIDER) divider_x divider_y
set half 5.0
set region [odb::dbRegion_create $block shift_clock_divider]
odb::dbBox_create $region [expr {round(($divider_x - $half) * $unit)}] [expr {round(($divider_y - $half) * $unit)}] \
                          [expr {round(($divider_x + $half) * $unit)}] [expr {round(($divider_y + $half) * $unit)}]
set group [odb::dbGroup_create $region shift_clock_divider]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *u_shift_clock_divider* $name] || [string first g_shift_phase $name] >= 0} {
    $group addInst $inst
  }
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan/swap.tcl
