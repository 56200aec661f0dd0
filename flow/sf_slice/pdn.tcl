# ============================================================================
# pdn.tcl  Slice power grid and SRAM rail connection
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um. At 5.4 um the rows in the gaps between SRAMs were
# fed from one strap pair, and cells 5 um from it dropped 0.56 %, against
# 0.5 % (run 24j). The slice uses 11 % of M5 for signals.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
# The M6 straps carry current only from the top's M7 straps, which cross each
# of them every 10.8 um, to the M5 straps. At 0.288 um they took 14 % of the
# M6 tracks, and M6 overflowed where the lanes converge (run 22j).
add_pdn_stripe -grid core -layer M6 -width 0.160 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM rails
# The M4 rails of an unturned SRAM run east-west, so extra M5 straps over the
# macro cross every rail and carry it up to the M6 straps of the core grid.
# An SRAM draws 6.9 mW in the workload, and its drop is mostly in the vias
# between M6, M5 and its rails. Pairs of 0.12 um every 5.4 um dropped 1.04 %
# (run 24j), every 2.7 um 0.63 %, and 0.216 um wide every 2.7 um 0.46 %
# (run 33b: 0.461 % against 0.70 V). The slice's share is 0.45 % on that
# basis. Taking the drop as a fixed part plus a part inverse to the width,
# those three figures give about 0.40 % at 0.312 um (the next width that
# the M5 rules allow), which takes 26 % of M5 over the macros in place of
# 19 %.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells fakeram7_128x64 -orient {R0 R180 MX MY} -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
