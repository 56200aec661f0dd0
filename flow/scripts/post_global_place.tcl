# ============================================================================
# post_global_place.tcl  Scan stitching and supplies after global placement
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl

# Bare lanes across the block get a buffer
source $::env(PROJECT_ROOT)/flow/scripts/feedthrough.tcl
buffer_feedthroughs $::env(SF_FEEDTHROUGH_BUFFER)

# Buffers added by timing-driven placement have no supply connection yet
global_connect

# Partial blockages guide the global placer only
foreach blockage [[ord::get_db_block] getBlockages] {
  if { ![$blockage isSoft] && [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}
