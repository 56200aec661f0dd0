# ============================================================================
# pre_cts.tcl  Top SRAM and clock gate pins off the tree
# ============================================================================

# The tree builder puts SRAMs and clock gates on a macro tree of its own,
# together with the slices at the top, and delays the whole register tree to
# match it. Their clock pins are cut here and joined to the register tree
# after it is built, so that the macro tree serves the slices alone.
set block [ord::get_db_block]
set ::hung_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match fakeram* $master] } {
    set pin [$inst findITerm clk]
  } elseif { [string match ICG* $master] } {
    set pin [$inst findITerm CLK]
  } else {
    continue
  }
  if { $pin == "NULL" || [$pin getNet] == "NULL" } {
    utl::error FLW 931 "[$inst getName] has no connected clock pin."
  }
  lappend ::hung_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 932 "Took [llength $::hung_clock_pins] SRAM and clock gate pins off the tree."

# Fences
# The detailed placer keeps every cell outside a group out of its region, so
# the clock buffers that serve a fenced channel could not be legalized. The
# channels' cells are placed by now, and the fences are removed.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
