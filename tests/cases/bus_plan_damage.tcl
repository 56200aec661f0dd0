# ============================================================================
# bus_plan_damage.tcl  Eight bus plan faults in top and slice
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# One straight wire in place of whatever the net had
proc replace_wire { net layer x0 y0 x1 y1 } {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
}

proc pin_center { inst pin } {
  set box [[$inst findITerm $pin] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Register in front of a pin, on the clk net of its own block
proc add_station { block db iterm name } {
  set net [$iterm getNet]
  set station [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] $name]
  set delayed [odb::dbNet_create $block ${name}_q]
  $iterm disconnect
  $iterm connect $delayed
  [$station findITerm D] connect $net
  [$station findITerm QN] connect $delayed
  [$station findITerm CLK] connect [$block findNet clk]
}

set um [ord::microns_to_dbu 1.0]
set slice0 [$block findInst u_slice0]
set slice1 [$block findInst u_slice1]
set slice2 [$block findInst u_slice2]
set slice3 [$block findInst u_slice3]

# Schedule bit on M5 across u_slice1
set outline [$slice1 getBBox]
set x [expr { [$outline xMin] + 100 * $um }]
replace_wire [[$slice1 findITerm {sched[7]}] getNet] M5 \
  $x [expr { [$outline yMin] - $um }] $x [expr { [$outline yMax] + $um }]

# Ingress data of port 2 for the south row on M5 across u_slice0
set outline [$slice0 getBBox]
set x [lindex [pin_center $slice2 {wr_data[37]}] 0]
replace_wire [[$slice2 findITerm {wr_data[37]}] getNet] M5 \
  $x [expr { [$outline yMin] - $um }] $x [expr { [$outline yMax] + $um }]

# Dispatch of port 12 on M7 across u_slice3, but in the column of port 10
set outline [$slice3 getBBox]
set x [expr { [$outline xMax] - 11 * [$outline getDX] / 16 }]
replace_wire [[$slice1 findITerm {dsp_tag[36]}] getNet] M7 \
  $x [expr { [$outline yMin] - $um }] $x [expr { [$outline yMax] + $um }]

# Dispatch lane jogged on M3 in the middle channel
set x [expr { ([[$slice0 getBBox] xMax] + [[$slice1 getBBox] xMin]) / 2 }]
set y [lindex [pin_center $slice0 {fwd_dsp_valid[4]}] 1]
replace_wire [[$slice0 findITerm {fwd_dsp_valid[4]}] getNet] M3 $x $y $x [expr { $y + 2 * $um }]

# Egress piece of port 5 lengthwise on M7 in the south band
set outline [$slice3 getBBox]
set y [expr { [$outline yMin] - 4 * $um }]
replace_wire [[$slice3 findITerm {fwd_out_data[40]}] getNet] M7 \
  [expr { [$outline xMin] - 10 * $um }] $y [expr { [$outline xMin] - 100 * $um }] $y

# Dispatch lane removed between u_slice2 and u_slice3
odb::dbNet_destroy [[$slice2 findITerm {fwd_dsp_tag[13]}] getNet]

# Station on an ingress lane in the middle channel
foreach iterm [[[$slice1 findITerm {fwd_wr_data[40]}] getNet] getITerms] {
  if { [[$iterm getMTerm] getName] == {far_wr_data[88]} } {
    add_station $block $db $iterm lane_station
  }
}

# Station on the acknowledge lane inside the slice, in front of pass_ack[3]
set port [$slice_block findBTerm {pass_ack[3]}]
set net [$port getNet]
set station [odb::dbInst_create $slice_block [$slice_db findMaster DFFHQNx1_ASAP7_75t_R] ack_station]
set delayed [odb::dbNet_create $slice_block ack_station_q]
$port connect $delayed
[$station findITerm D] connect $net
[$station findITerm QN] connect $delayed
[$station findITerm CLK] connect [$slice_block findNet clk]
