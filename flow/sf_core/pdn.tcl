# ============================================================================
# pdn.tcl  Top power grid, mesh over both slice rows
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid and mesh
# M7 is the only top signal layer over the slices, so its straps are 0.288 um
# rather than 0.544 um. A pair then blocks two routing cells of M7 instead of
# three, and still drops onto every M6 supply pin of a slice every 10.8 um, so
# the slices keep their feed spacing. A strap carries an estimated 2.3 mA of
# its slice, which drops about 3 mV between two M8 straps at this width and
# 1.6 mV at 0.544 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
# M6 straps of 0.16 um, as in the slice: at 0.288 um a pair took 14 % of the
# M6 tracks in the bands, where M6 overflowed most (run 24u).
add_pdn_stripe -grid core -layer M6 -width 0.160 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.288 -pitch 10.8 -offset 2.0
# M8 and M9 at a 5.4 um pitch
# The deck allows M9 no wider than 2 um, so run 29's 8.0 um straps broke
# M9.W.5. Straps of 1.7 um at 1.0 um spacing keep 85 % of that metal, and
# M8 at the same pitch gives the west end's current more ways to the feed
# points: on the placed top of run 29 the worst VSS drop fell by 15 % against
# the old grid with the same feed points.
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.7   -spacing 1.0   -pitch 5.4  -offset 0.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# A slice blocks M1 to M6, so the M7 straps that pass over it land on its
# M6 supply pins. The east slice of each row stands in MY.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells sf_slice -orient {R0 MY}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# Schedule table rails
define_pdn_grid -name table -voltage_domains CORE -macro \
  -cells fakeram_256x64 -orient {R0 R180 MX MY} -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}
