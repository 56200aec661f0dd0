# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
if { [info exists ::env(CHECK_DAMAGE)] } {
  source $::env(CHECK_DAMAGE)
}

set block  [ord::get_db_block]
set level  [$block getName]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set ::passed 0
set ::failed 0

proc verdict { item problems } {
  if { [llength $problems] == 0 } {
    puts "PASS $item"
    incr ::passed
  } else {
    puts "FAIL $item: [llength $problems] problems, first [join [lrange $problems 0 4] {; }]"
    incr ::failed
  }
}

proc um { dbu } {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc center_in { inst box } {
  set bbox [$inst getBBox]
  set x [expr { ([$bbox xMin] + [$bbox xMax]) / 2 }]
  set y [expr { ([$bbox yMin] + [$bbox yMax]) / 2 }]
  return [expr { $x > [lindex $box 0] && $x < [lindex $box 2]
                 && $y > [lindex $box 1] && $y < [lindex $box 3] }]
}

# ============================================================================
# Targets of each level
# ============================================================================

# Slice utilization counts standard cells and macros over the core, with
# limits around the 48 % start that leave room for port buffers after
# placement. At the top the slices would swamp that figure, so it counts
# standard cells over the core left beside the slices and tables. Band limits
# apply to the top's north and south bands.
set limits [dict create \
  sf_slice [dict create utilization {0.44 0.56} layer M6 supply_layer M6 chains 4 \
                        chain_length 2500] \
  sf_core  [dict create utilization {0.30 0.60} band 0.55 layer M7 supply_layer M9 chains 5 \
                        chain_length 2500]]
if { ![dict exists $limits $level] } {
  puts "FAIL level: no floorplan targets for $level"
  exit 1
}
set target [dict get $limits $level]

# Instances by kind
set cells  {}
set macros {}
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master getType] == "CORE" } {
    lappend cells $inst
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt_count
    }
  }
}

# ============================================================================
# Utilization
# ============================================================================

set core_area [expr { double([$core dx]) * [$core dy] }]
set used 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
}
foreach inst $macros {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { $level == "sf_slice" } {
    set used [expr { $used + $area }]
  } else {
    set core_area [expr { $core_area - $area }]
  }
}
set utilization [expr { $used / $core_area }]
lassign [dict get $target utilization] low high
set problems {}
if { $utilization < $low || $utilization > $high } {
  lappend problems "[format %.3f $utilization] outside $low..$high"
}
puts "INFO utilization [format %.3f $utilization] over [format %.0f [expr { $core_area / 1e6 }]] um2"
verdict utilization $problems

# Bands of the top
if { [dict exists $target band] } {
  set band_height [ord::microns_to_dbu $::env(SF_BAND_HEIGHT)]
  set west_end [expr { [$core xMin] + [ord::microns_to_dbu $::env(SF_WEST_END)] }]
  set bands [dict create \
    north [list $west_end [expr { [$core yMax] - $band_height }] [$core xMax] [$core yMax]] \
    south [list $west_end [$core yMin] [$core xMax] [expr { [$core yMin] + $band_height }]]]
  dict for {band box} $bands {
    set area 0.0
    foreach inst $cells {
      if { [center_in $inst $box] } {
        set master [$inst getMaster]
        set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
      }
    }
    set share [expr { $area / ((double([lindex $box 2]) - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])) }]
    puts "INFO $band band utilization [format %.3f $share]"
    set problems {}
    if { $share > [dict get $target band] } {
      lappend problems "[format %.3f $share] above [dict get $target band]"
    }
    verdict "utilization of $band band" $problems
  }
}

# SLVT share
set share [expr { [llength $cells] ? double($slvt_count) / [llength $cells] : 0 }]
puts "INFO SLVT cells $slvt_count of [llength $cells] ([format %.1f [expr { 100 * $share }]] %)"
set problems {}
if { $share > 0.28 } {
  lappend problems "[format %.3f $share] above 0.28"
}
verdict "SLVT share" $problems

# ============================================================================
# Macros and keep-outs
# ============================================================================

set problems {}
foreach inst $macros {
  if { [$inst getOrient] ni {R0 R180 MX MY} } {
    lappend problems "[$inst getName] in [$inst getOrient]"
  }
}
verdict "macro orientation" $problems

# Slice SRAMs face their channel and stand flush with the north edge
if { $level == "sf_slice" } {
  set problems {}
  foreach inst $macros {
    regexp {\[(\d+)} [$inst getName] -> index
    set facing [expr { $index % 2 ? "R0" : "MY" }]
    if { [$inst getOrient] != $facing } {
      lappend problems "[$inst getName] in [$inst getOrient], not $facing"
    }
    if { [$core yMax] - [[$inst getBBox] yMax] >= [ord::microns_to_dbu 0.048] } {
      lappend problems "[$inst getName] top at [um [[$inst getBBox] yMax]]"
    }
  }
  verdict "SRAM pin edges and north alignment" $problems
}

# Cell stores and stage 1 SE of group g between SRAMs 2g and 2g+1
if { $level == "sf_slice" } {
  set rams [dict create]
  foreach inst $macros {
    regexp {\[(\d+)} [$inst getName] -> index
    dict set rams $index [$inst getBBox]
  }
  set problems {}
  foreach inst $cells {
    set name [string map {\\ {}} [$inst getName]]
    if { [regexp {^g_store\[(\d+)\]\.} $name -> sram] } {
      set group [expr { $sram / 2 }]
    } elseif { ![regexp {^u_network\.g_stage1\[(\d+)\]\.} $name -> group] } {
      continue
    }
    set west [dict get $rams [expr { 2 * $group }]]
    set east [dict get $rams [expr { 2 * $group + 1 }]]
    if { ![center_in $inst [list [$west xMax] [$core yMin] [$east xMin] [$core yMax]]] } {
      lappend problems "$name outside channel $group"
    }
  }
  verdict "cell stores in their channels" $problems
}

# No row within the halo of a macro or partition, and no cell on one
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set problems {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax]
         && [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax] } {
      lappend problems "row [$row getName] within the halo of [$inst getName]"
    }
  }
}

# Cells are judged once they stand on rows. Global placement leaves some on a
# macro edge for the legalizer to move, so there only the rows are judged.
set row_ys {}
foreach row [$block getRows] {
  dict set row_ys [[$row getBBox] yMin] 1
}
set off_row 0
foreach inst $cells {
  if { ![dict exists $row_ys [[$inst getBBox] yMin]] } {
    incr off_row
  }
}
if { $off_row > 0 } {
  puts "INFO $off_row cells off their rows, so only rows are held to the keep-outs"
} else {
  foreach inst $cells {
    foreach macro $macros {
      set box [$macro getBBox]
      if { [center_in $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] } {
        lappend problems "[$inst getName] on [$macro getName]"
      }
    }
  }
}
verdict "keep-outs" $problems

# ============================================================================
# Pins
# ============================================================================

proc pin_box { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                 [[lindex [$bpin getBoxes] 0] getTechLayer]]
  }
  return {}
}

proc bus_bits { block bus } {
  set bits {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^${bus}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index] } {
      lappend bits [list [expr { $index eq "" ? 0 : $index }] [$bterm getName]]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Port columns start at the slice west edge, at the top as in the slice
if { $level == "sf_slice" } {
  set column_west  [$die xMin]
  set column_width [expr { double([$die dx]) / 16 }]
  set north_buses {wr_valid wr_first wr_buf wr_data dsp_valid dsp_buf dsp_tag ack ack_ok}
  set south_buses {out_valid out_soc out_src out_data}
  set west_buses  {rst_n slot_start slot_index sched lock_limit lock_expired scan_en scan_in scan_out}
} else {
  set slice ""
  foreach inst $macros {
    if { [[$inst getMaster] getName] == "sf_slice" } {
      set slice $inst
    }
  }
  set column_west  [[$slice getBBox] xMin]
  set column_width [expr { double([[$slice getBBox] getDX]) / 16 }]
  set north_buses {ing_valid ing_soc ing_tag ing_data ing_credit ing_ready}
  set south_buses {egr_valid egr_soc egr_data}
  set west_buses  {rst_n sos irq ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata
                   ahb_hready ahb_hreadyout ahb_hrdata ahb_hresp scan_en scan_in scan_out}
}

set problems {}
set checked {clk}
foreach {edge buses} [list north $north_buses south $south_buses] {
  foreach bus $buses {
    set bits [bus_bits $block $bus]
    if { [llength $bits] == 0 || [llength $bits] % 16 } {
      lappend problems "bus $bus has [llength $bits] bits"
      continue
    }
    set width [expr { [llength $bits] / 16 }]
    for { set i 0 } { $i < [llength $bits] } { incr i } {
      set name [lindex $bits $i]
      lappend checked $name
      set column [expr { $i / $width }]
      lassign [pin_box $block $name] x0 y0 x1 y1 layer
      if { $x0 eq "" } {
        lappend problems "$name not placed"
        continue
      }
      set on_edge [expr { $edge == "north" ? $y1 == [$die yMax] : $y0 == [$die yMin] }]
      set x [expr { ($x0 + $x1) / 2.0 }]
      set low  [expr { $column_west + $column * $column_width }]
      set high [expr { $low + $column_width }]
      if { !$on_edge || $x < $low || $x > $high } {
        lappend problems "$name at [um $x0],[um $y0], not in $edge column $column"
      }
    }
  }
}
verdict "pins in port columns" $problems

set problems {}
foreach bus $west_buses {
  foreach name [bus_bits $block $bus] {
    lappend checked $name
    lassign [pin_box $block $name] x0 y0 x1 y1 layer
    if { $x0 eq "" || $x0 != [$die xMin] } {
      lappend problems "$name not on the west edge"
    }
  }
}
lassign [pin_box $block clk] x0 y0 x1 y1 layer
if { $level == "sf_slice" } {
  set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 }]
  if { $x0 eq "" || $y1 != [$die yMax] || abs(($x0 + $x1) / 2.0 - $middle) > $column_width / 2 } {
    lappend problems "clk not at the middle of the north edge"
  }
} elseif { $x0 eq "" || $x0 != [$die xMin] } {
  lappend problems "clk not on the west edge"
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [$bterm getName] ni $checked } {
    lappend problems "[$bterm getName] has no side in the floorplan"
  }
}
verdict "control pins on the west edge" $problems

# ============================================================================
# Routing layers
# ============================================================================

set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer [dict get $target layer]]
set problems {}
if { $::env(MAX_ROUTING_LAYER) != [dict get $target layer] } {
  lappend problems "flow routes up to $::env(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { [$bterm getSigType] in {POWER GROUND} } {
        if { [$layer getName] != [dict get $target supply_layer] } {
          lappend problems "supply pin [$bterm getName] on [$layer getName]"
        }
      } elseif { [$layer getRoutingLevel] > [$top_layer getRoutingLevel] } {
        lappend problems "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel] } {
      lappend problems "net [$net getName] on [[$shape getTechLayer] getName]"
      break
    }
  }
}
verdict "routing layers" $problems

# ============================================================================
# Scan
# ============================================================================

set problems {}
foreach cell [all_registers -cells] {
  set lib_cell [get_name [get_lib_cells -of_objects $cell]]
  if { ![regexp {^(SDFH|ICG|fakeram|sf_slice)} $lib_cell] } {
    lappend problems "[get_full_name $cell] is $lib_cell"
  }
}
verdict "every flop a scan flop" $problems

set scan_flops {}
foreach inst $cells {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
  }
}

# Next scan flop or the chain output, through buffers that repair added
proc shift_successor { net shift_in port } {
  set queue [list $net]
  set seen {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    if { [dict exists $shift_in [$net getName]] } {
      return [list flop [dict get $shift_in [$net getName]]]
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == $port } {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return {end {}}
}

# Chains are traced once the first SI no longer loops back to its own QN
set shift_in [dict create]
set looped 0
foreach inst $scan_flops {
  set net [[$inst findITerm SI] getNet]
  if { $net == [[$inst findITerm QN] getNet] } {
    incr looped
  } else {
    dict set shift_in [$net getName] $inst
  }
}
set problems {}
if { $looped == [llength $scan_flops] } {
  puts "INFO chains not stitched yet, [llength $scan_flops] scan flops"
} elseif { $looped > 0 } {
  lappend problems "$looped flops left out of every chain"
} else {
  set visited 0
  for { set id 0 } { $id < [dict get $target chains] } { incr id } {
    set net [[$block findBTerm "scan_in\[$id\]"] getNet]
    set length 0
    set ends_at_port 0
    while { 1 } {
      lassign [shift_successor $net $shift_in "scan_out\[$id\]"] kind next
      if { $kind == "flop" } {
        set net [[$next findITerm QN] getNet]
        incr length
      } else {
        set ends_at_port [expr { $kind == "port" }]
        break
      }
      if { $length > [llength $scan_flops] } {
        break
      }
    }
    if { !$ends_at_port } {
      lappend problems "chain $id ends on [$net getName] after $length flops, not on scan_out\[$id\]"
    }
    if { $length > [dict get $target chain_length] } {
      lappend problems "chain $id holds $length flops"
    }
    puts "INFO chain $id: $length flops"
    incr visited $length
  }
  if { $visited != [llength $scan_flops] } {
    lappend problems "chains hold $visited of [llength $scan_flops] scan flops"
  }
}
verdict "scan chains" $problems

puts "check_floorplan $level: $::passed passed, $::failed failed"
if { $::failed > 0 } {
  exit 1
}
