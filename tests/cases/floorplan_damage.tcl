# ============================================================================
# floorplan_damage.tcl  Slice with four floorplan and scan faults
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# SRAM turned by a quarter
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_128x64" } {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

# Input 3 valid pin moved into column 5
set column_width [expr { [ord::dbu_to_microns [[$block getDieArea] dx]] / 16 }]
place_pin -pin_name {wr_valid[3]} -layer M5 -force_to_die_boundary \
  -location [list [expr { 5.5 * $column_width }] [ord::dbu_to_microns [[$block getDieArea] yMax]]]

# A plain flop beside the scan flops
odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] plain_flop

# A cell store flop of group 1 moved to the middle of the band
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [string match {g_store\[3\]*} $name] && [string match SDFH* [[$inst getMaster] getName]] } {
    $inst setLocation [expr { [[$block getDieArea] xMax] / 2 }] [[$inst getBBox] yMin]
    break
  }
}
