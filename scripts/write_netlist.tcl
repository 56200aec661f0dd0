# ============================================================================
# write_netlist.tcl  Logic netlist of a placed or routed database
# ============================================================================

read_db $::env(NETLIST_DB)

# Masters without a signal pin (taps, fill, decap) are left out, like the
# netlist that sign-off writes.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if { [$pin getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
