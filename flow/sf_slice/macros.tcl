# ============================================================================
# macros.tcl  Slice SRAM groups, one in each quarter of the band
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_west  [ord::dbu_to_microns [$core xMin]]
set core_east  [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]
set site 0.054

# SRAMs by number
# SRAM j serves inputs 2j and 2j+1 and is numbered by the first index in its
# instance path (g_store[j]).
set srams [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram7_128x64" } {
    continue
  }
  if { ![regexp {\[(\d+)} [$inst getName] -> index] } {
    utl::error FLW 921 "No SRAM number in [$inst getName]."
  }
  dict set srams [scan $index %d] $inst
}
if { [lsort -integer [dict keys $srams]] != {0 1 2 3 4 5 6 7} } {
  utl::error FLW 922 "Expected SRAMs 0 to 7, found [lsort -integer [dict keys $srams]]."
}
set master [[dict get $srams 0] getMaster]
set sram_width  [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]

# Group origins
# Group g holds SRAMs 2g (west, MY) and 2g+1 (east, R0), pins facing a channel
# of standard cells between them. Group g serves inputs 4g to 4g+3, whose pins
# lie in quarter g of the slice length, so each group stands inside its own
# quarter: group 0 at the west end, group 1 at the west edge of quarter 1,
# group 2 at the east edge of quarter 2 and group 3 at the east end. With two
# groups at each end, the cut through an inner SRAM carried 840 to 1,050
# wires against about 430 tracks; with a group per quarter it carries at most
# about 580, and the global route of the placed slice overflowed 29 % less.
set channel $::env(SF_CHANNEL_WIDTH)
set group_width [expr { 2 * $sram_width + $channel }]
set quarter [expr { [ord::dbu_to_microns [[$block getDieArea] dx]] / 4 }]
set group_x [list \
  [expr { $core_west + $::env(SF_WEST_MARGIN) }] \
  [expr { $quarter }] \
  [expr { 3 * $quarter - $group_width }] \
  [expr { $core_east - $group_width }]]
# The SRAM pins must lie on M4 tracks, so its origin is a multiple of the pitch
set y [expr { floor(($core_north - $sram_height) / 0.048) * 0.048 }]

for { set group 0 } { $group < 4 } { incr group } {
  set west_x [lindex $group_x $group]
  set east_x [expr { $west_x + $sram_width + $channel }]
  set west_x [expr { ceil($west_x / $site) * $site }]
  set east_x [expr { floor($east_x / $site) * $site }]
  place_macro -macro_name [[dict get $srams [expr { 2 * $group }]] getName] \
    -location [list $west_x $y] -orientation MY
  place_macro -macro_name [[dict get $srams [expr { 2 * $group + 1 }]] getName] \
    -location [list $east_x $y] -orientation R0
}

source $::env(PROJECT_ROOT)/flow/sf_slice/fences.tcl
