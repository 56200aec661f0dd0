# ============================================================================
# phys_damage.tcl  Top with SLVT cells, full north band, wide channel
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# Every regular-VT top cell swapped for its SLVT twin
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin] } {
    set master [$db findMaster $twin]
    if { $master != "NULL" } {
      $inst swapMaster $master
    }
  }
}

# South band logic moved into the north band
set core      [$block getCoreArea]
set band      [ord::microns_to_dbu $::env(SF_BAND_HEIGHT)]
set west_end  [expr { [$core xMin] + [ord::microns_to_dbu $::env(SF_WEST_END)] }]
set north_row [expr { [$core yMax] - $band / 2 }]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] getType] == "CORE" && [$box xMin] > $west_end
       && [$box yMax] < [$core yMin] + $band } {
    $inst setLocation [$box xMin] $north_row
  }
}

# Lowest slice moved 6 um south, widening the channel above it
set slice [$block findInst u_slice3]
$slice setPlacementStatus PLACED
$slice setLocation [[$slice getBBox] xMin] [expr { [[$slice getBBox] yMin] - [ord::microns_to_dbu 6.0] }]
