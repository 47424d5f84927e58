# ==============================================================================
# macros.tcl : slices and top macros placed from the data flow
# ==============================================================================

source $::env(FLOW_DIR)/macro_util.tcl

lassign [core_box] core_left core_bottom core_right core_top
lassign $::env(FLOORPLAN_NOTCH) notch_left notch_bottom notch_right notch_top
lassign $::env(FLOORPLAN_SLICE) slice_width slice_height
set channel $::env(FLOORPLAN_CHANNEL)
set keepout $::env(FLOORPLAN_KEEPOUT)
set halo    $::env(FLOORPLAN_HALO)

# The SRAM pins lie on the M4 track pitch (0.048 um) from the macro's lower
# edge, so its y must be on the M4 grid as well as the row grid, or the router
# finds no access to the pins. Both grids meet every 2.16 um.
proc place_on_tracks {inst x y orientation} {
  place_at $inst $x [expr {floor($y / 2.16 + 1e-6) * 2.16}] $orientation
}

# ------------------------------------------------------------------------------
# Slices: south edge, west to east, one orientation
# ------------------------------------------------------------------------------

# The strip of rows below the slices holds the DRAM port buffers between the
# top's pins on the die edge and the slices' own south pins. The slice pitch is a multiple of 0.432 um (8 sites, 12 M3 and 9 M5 tracks), so
# the pins of every slice lie on the top's tracks, and the channels shrink
# from the plan's 11.988 um to 11.664 um.
set pitch [expr {floor(($slice_width + $channel) / 0.432 + 1e-6) * 0.432}]
set x 0.0
foreach slice [find_macros sve_slice u_slice*] {
  place_at $slice $x $::env(FLOORPLAN_SOUTH_STRIP) R0
  set x [expr {$x + $pitch}]
}

# ------------------------------------------------------------------------------
# Response staging: next to the host response register at the host edge
# ------------------------------------------------------------------------------

# Stacked against the north edge, mirrored so that the pins face east, with
# the egress logic between them and the host pins.
set egress_width 30.0
set staging [find_macros fakeram7_64x256 *u_host_egress*]
set staging_y $core_top
foreach macro $staging {
  lassign [macro_size $macro] staging_width staging_height
  set staging_x [expr {$notch_left - $egress_width - $staging_width}]
  set staging_y [expr {floor(($staging_y - $staging_height) / 2.16 + 1e-6) * 2.16}]
  place_on_tracks $macro $staging_x $staging_y MY
  set staging_y [expr {$staging_y - 2 * $halo}]
}

# ------------------------------------------------------------------------------
# Context links: beside the context logic in the north-west block
# ------------------------------------------------------------------------------

# The context unit talks to every slice, to the host ingress and to the
# registers on the west edge, so it sits mid-way across the block, just above
# the band, with its pins toward the host side.
set links [find_macro fakeram_256x64 *u_context*]
lassign [macro_size $links] links_width links_height
place_on_tracks $links [expr {($core_left + $staging_x) / 2}] [expr {ceil(($notch_bottom + $halo) / 2.16) * 2.16}] MY

# ------------------------------------------------------------------------------
# Pin-escape keep-outs
# ------------------------------------------------------------------------------

foreach macro [concat $staging $links] {
  pin_keepout $macro $keepout $halo
}
