# ============================================================================
# pre_cts.tcl  SRAM clock pins taken off before the tree
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well ahead of the registers that use their data. Their clock
# pins are cut here and joined to the register tree after it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin == "NULL" || [$pin getNet] == "NULL" } {
    utl::error FLW 931 "SRAM [$inst getName] has no connected clock pin."
  }
  lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 932 "Took [llength $::sram_clock_pins] SRAM clock pins off the tree."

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
