# ==============================================================================
# tapcell.tcl : rows cut around macros, well taps and end caps
# ==============================================================================

# A tap every 25 um along each row leaves no cell further than 13 um from one,
# inside the kit's 30 um. Row pieces too short for a tap are dropped.
tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    $::env(FLOORPLAN_HALO) \
  -halo_width_y    $::env(FLOORPLAN_HALO)
