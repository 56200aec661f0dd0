# ============================================================================
# parasitics.tcl  Wire parasitics for placement estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform assumes 51 ohm/um for clock wires. The tree is routed on M5
# and above, so estimate it with the M5 values to avoid an inflated latency.
set_wire_rc -clock -layer M5
