# ==============================================================================
# pdn.tcl : top power grid, bumps on M8 and M9 down to the cell rails
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M8 and M9 run in VDD and VSS pairs under each row and column of bumps, so a
# bump of either net lands on a strap of its own net: the pair's straps sit
# 2.5 um either side of the bump centre, under its pad.
set pitch  $::env(FLOORPLAN_BUMP_PITCH)
set width  1.6
set offset [expr {$pitch / 2 - 2.5}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $width -spacing [expr {5.0 - $width}] -pitch $pitch \
  -offset $offset
add_pdn_stripe -grid core -layer M9 -width $width -spacing [expr {5.0 - $width}] -pitch $pitch \
  -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7, and between M8 and M9, stand
# closer than the kit's cut spacing allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Slices and SRAMs
# ------------------------------------------------------------------------------

# A slice brings its supply out as M6 straps, which the M7 straps above meet
define_pdn_grid -name slices -macro -cells {sve_slice} -voltage_domains CORE -halo 0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name srams -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo "$::env(FLOORPLAN_HALO) $::env(FLOORPLAN_HALO)"
add_pdn_connect -grid srams -layers {M4 M5}
