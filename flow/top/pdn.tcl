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

# M8 and M9 are meshes of VDD and VSS straps in turn, 2.5 um apart, so that
# every bump's pad covers straps of its own net
set pitch  $::env(FLOORPLAN_BUMP_PITCH)
set offset [expr {$pitch / 2 - 2.5}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 0.3

# The rails end at the notch up to 10.8 um past the last M5 strap, and
# dropped 2.0% there (top route 5), so one more M5 pair stands 2.5 um inside
# the notch's west edge. Denser M5 everywhere took the tracks that the DRAM
# nets need in the buffer strip (global route overflowed).
set notch_west [lindex $::env(FLOORPLAN_NOTCH) 0]
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch [expr {$notch_west * 2}] \
  -offset [expr {$notch_west - 2.5}]

# M6 and M7 straps every 5.4 um. At 10.8 um the host-edge logic beside the
# staging SRAMs dropped 1.58% (VDD) and 1.51% (VSS) over the worst-load
# window, against 1.44% (top sign-off 4). M7 alone at 5.4 um left 1.40% and
# 1.42% in the router's grid analysis. Denser M5 served as well as denser M6,
# but cost 10 ps of setup.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0

# The staging SRAMs draw 17 mW in the corner beside the notch, and their
# current spreads from the bumps over M8 and M9, whose sheet resistance
# (0.4 ohm a square) is that of the layers below. With 1.6 um straps every
# 10 um on M8 and every 50 um on M9 that corner dropped 1.92% and 2.15%
# (top route 7), and with M9 at 10 um, 1.60% and 1.86% (top route 8, build B). The
# straps are 1.4 um wide with 1.1 um between them, inside the kit's 2 um
# width limit and its 1 um spacing between wide straps. M8 and M9 carry no
# signal.
set mesh_pitch [expr {$pitch / 10.0}]
set width      1.4
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$mesh_pitch / 2 - $width}] \
    -pitch $mesh_pitch -offset [expr {fmod($offset, $mesh_pitch)}]
}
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

# A slice brings its supply out as M6 straps, which the M7 straps above meet.
# The drop of the whole engine is worst over the slices, because the grid
# analysis feeds each slice's current into its M6 straps at the slice's
# centre line. With the core grid's M7 straps every 10.8 um over them the top
# dropped 1.79% (VDD) and 1.90% (VSS) at a slice power of 80.7 mW, against
# 1.44% (estimate with the router's grid analysis on top route 8, in
# flow/top/ir_estimate.tcl). Straps every 5.4 um, a pair astride the centre
# line, bring that to 1.13% and 1.19%. Every 2.7 um gave 1.06% and 1.14%,
# but took a quarter of the top's M7 tracks, and global routing overflowed at
# the band's corner by the notch (top route 10).
define_pdn_grid -name slices -macro -cells {sve_slice} -voltage_domains CORE -halo 0
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 0.32
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# An SRAM takes up to 5.5 mW at full rate through its M4 bars. The core
# grid's M5 and M6 straps, 10.8 um apart, met them at a dozen via stacks a
# net and dropped 4.9% at the staging SRAMs (top sign-off 1), so each SRAM
# has its own straps, every 2.16 um on M5 and 4.32 um on M6, which the core
# grid's M7 straps meet.
# The core grid's straps run up to the SRAM's edge, so the rails in its halo
# keep their vias.
define_pdn_grid -name srams -macro -cells {fakeram.*} -voltage_domains CORE -halo 0
add_pdn_stripe -grid srams -layer M5 -width 0.12  -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.08
# Over the SRAMs the M7 straps stand every 5.4 um: at 10.8 um the staging
# SRAMs still dropped 1.85% (VDD) and 2.28% (VSS) against 1.8% (top route 6).
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}
