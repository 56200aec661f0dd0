# ============================================================================
# bus_plan_damage.tcl  Top and slice with four bus plan faults
# ============================================================================

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]

# Dispatch tag wire dropped to M5 across u_slice1
set slice [$block findInst u_slice1]
set net   [[$slice findITerm {dsp_tag[7]}] getNet]
if { [$net getWire] != "NULL" } {
  odb::dbWire_destroy [$net getWire]
}
set outline [$slice getBBox]
set x [expr { [$outline xMin] + [ord::microns_to_dbu 100.0] }]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint $x [expr { [$outline yMin] - [ord::microns_to_dbu 1.0] }]
$encoder addPoint $x [expr { [$outline yMax] + [ord::microns_to_dbu 1.0] }]
$encoder end

# Top buffer placed on u_slice2
set outline [[$block findInst u_slice2] getBBox]
set stray [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] stray_buffer]
$stray setLocation [expr { ([$outline xMin] + [$outline xMax]) / 2 }] [expr { [$outline yMin] + 2160 }]
$stray setPlacementStatus PLACED

# Pipeline station before the ack_ok pin of port 5 on u_slice0
set pin [[$block findInst u_slice0] findITerm {ack_ok[5]}]
set net [$pin getNet]
set station [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] bus_station]
set delayed [odb::dbNet_create $block bus_station_q]
$pin disconnect
$pin connect $delayed
[$station findITerm D] connect $net
[$station findITerm QN] connect $delayed
[$station findITerm CLK] connect [$block findNet clk]

# Slice feedthrough from wr_valid[0] to lock_expired
set out_net [[$slice_block findBTerm lock_expired] getNet]
foreach iterm [$out_net getITerms] {
  if { [$iterm isOutputSignal] } {
    $iterm disconnect
  }
}
set through [odb::dbInst_create $slice_block [$slice_db findMaster BUFx2_ASAP7_75t_R] feedthrough]
[$through findITerm A] connect [[$slice_block findBTerm {wr_valid[0]}] getNet]
[$through findITerm Y] connect $out_net
