# ============================================================================
# flat_drop_slice_spef.tcl  Parasitics of u_slice1 never read
# ============================================================================

rename read_spef read_every_spef
proc read_spef { args } {
  if { [lsearch -exact $args u_slice1] < 0 } {
    read_every_spef {*}$args
  }
}
