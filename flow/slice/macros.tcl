# ==============================================================================
# macros.tcl : slice macro placement from the data flow
# ==============================================================================

source $::env(FLOW_DIR)/macro_util.tcl

set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top
set strip   $::env(FLOORPLAN_STRIP)
set keepout $::env(FLOORPLAN_KEEPOUT)
set halo    $::env(FLOORPLAN_HALO)

# The SRAM pins sit on the M4 track pitch (0.048 um) from the macro's lower
# edge, so a macro's y must lie on the M4 grid as well as the row grid, or
# the router finds no access to its pins. Both grids meet every 2.16 um.
proc place_on_tracks {inst x y orientation} {
  place_at $inst $x [expr {floor($y / 2.16 + 1e-6) * 2.16}] $orientation
}

# ------------------------------------------------------------------------------
# Tracker payload: north, beside the tracker flops, pins facing west
# ------------------------------------------------------------------------------

set payload [find_macro fakeram7_128x64 *tracker*]
lassign [macro_size $payload] payload_width payload_height

# ------------------------------------------------------------------------------
# Index macros: apart, pin edges facing the index logic between them
# ------------------------------------------------------------------------------

# Tags on the west edge, mirrored so that its pins face east. Offsets stand
# one index gap further east with their pins facing west, under the payload.
set tags    [find_macro fakeram_256x128 *tag*]
set offsets [find_macro fakeram_256x128 *offset*]
lassign [macro_size $tags] index_width index_height

set payload_y [expr {$core_top - $strip - $payload_height}]
set index_y   [expr {$payload_y - 2 * $halo - $index_height}]
set tags_x    $core_left
set offsets_x [expr {$tags_x + $index_width + $::env(FLOORPLAN_INDEX_GAP)}]

place_on_tracks $tags    $tags_x    $index_y   MY
place_on_tracks $offsets $offsets_x $index_y   R0
place_on_tracks $payload $offsets_x $payload_y R0

# ------------------------------------------------------------------------------
# Line buffer: east edge toward the DRAM pins, pins facing west
# ------------------------------------------------------------------------------

set buffers [find_macros fakeram7_64x256 *line*]
set buffer_y [expr {$core_bottom + $strip}]
foreach buffer $buffers {
  lassign [macro_size $buffer] buffer_width buffer_height
  set buffer_y [expr {ceil($buffer_y / 2.16 - 1e-6) * 2.16}]
  place_on_tracks $buffer [expr {$core_right - $buffer_width}] $buffer_y R0
  set buffer_y [expr {$buffer_y + $buffer_height + 2 * $halo}]
}
if {$buffer_y - 2 * $halo > $core_top - $strip} {
  error "line buffer column runs past the north strip ($buffer_y um)"
}

# ------------------------------------------------------------------------------
# Pin-escape keep-outs
# ------------------------------------------------------------------------------

foreach macro [concat $tags $offsets $payload $buffers] {
  pin_keepout $macro $keepout $halo
}
