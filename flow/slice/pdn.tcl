# ==============================================================================
# pdn.tcl : slice power grid, M1 to M6, supply pins on M6
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Cell rails and straps
# ------------------------------------------------------------------------------

# M6 straps run to the slice edge and become its supply pins, where the top's
# M7 straps drop onto them. The M5 straps stand twice as dense as the M6
# ones, because most of the slice's drop is along the cell rails between them
# (0.78% at 5.4 um in slice sign-off 2, against a share of 0.6%).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The SRAMs' supply pins are M4 bars across their width, met by the M5 straps
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo "$::env(FLOORPLAN_HALO) $::env(FLOORPLAN_HALO)"
add_pdn_connect -grid macros -layers {M4 M5}
