# ============================================================================
# fences.tcl  Cell stores and stage 1 fenced into their channels
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/fence_util.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set halo  [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set site  [ord::microns_to_dbu 0.054]

# Group g owns the cell stores of SRAMs 2g and 2g+1 and stage 1 SE g, which
# together serve inputs 4g to 4g+3, and the slot timer of quarter g, whose
# lane and load strobes drive the cell stores.
proc slice_group { name } {
  if { [regexp {^g_store\[(\d+)\]\.} $name -> sram] } {
    return [expr { $sram / 2 }]
  }
  if { [regexp {^(u_network\.g_stage1|g_timer)\[(\d+)\]\.} $name -> - group] } {
    return $group
  }
  return free
}

set members [fence_members $block slice_group]

# Fences between the facing SRAMs
# A fence spans the channel from the south to the north core edge, inside the
# halos. Other cells are kept out, because a repair buffer there would take
# the room that the group needs.
set rams [dict create]
foreach inst [$block getInsts] {
  if { [$inst isBlock] && [regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> sram] } {
    dict set rams $sram $inst
  }
}
for { set group 0 } { $group < 4 } { incr group } {
  if { ![dict exists $rams [expr { 2 * $group }]] || ![dict exists $rams [expr { 2 * $group + 1 }]] } {
    utl::error FLW 951 "SRAMs of group $group not found."
  }
  set west_ram [dict get $rams [expr { 2 * $group }]]
  set east_ram [dict get $rams [expr { 2 * $group + 1 }]]
  set x_low  [expr { (([[$west_ram getBBox] xMax] + $halo + $site - 1) / $site) * $site }]
  set x_high [expr { (([[$east_ram getBBox] xMin] - $halo) / $site) * $site }]
  create_fence $block fence_group$group [list [list $x_low [$core yMin] $x_high [$core yMax]]] \
    [dict get $members $group]
}
