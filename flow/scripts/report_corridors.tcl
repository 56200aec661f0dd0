# ============================================================================
# report_corridors.tcl  Routing demand against tracks in the top corridors
# ============================================================================

read_db [file join $::env(RESULTS_DIR) $::env(CORRIDOR_DB)]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set pitch [ord::microns_to_dbu 5.4]
if { [$block getName] != "sf_core" } {
  utl::error FLW 991 "[$block getName] read, not sf_core."
}

proc um { dbu } {
  return [format %.3f [ord::dbu_to_microns [expr { round($dbu) }]]]
}

# ============================================================================
# Floorplan
# ============================================================================

# Slices by row, west to east
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sf_slice" } {
    set box [$inst getBBox]
    lappend slices [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { [llength $slices] != 4 } {
  utl::error FLW 992 "Expected four slices, found [llength $slices]."
}
set slices [lsort -integer -index 2 [lsort -integer -index 1 $slices]]
lassign $slices south_west south_east north_west north_east
foreach {west east} [list $south_west $south_east $north_west $north_east] {
  if { [lindex $west 2] != [lindex $east 2] || [lindex $west 3] >= [lindex $east 1] } {
    utl::error FLW 993 "Slices [[lindex $west 0] getName] and [[lindex $east 0] getName] do not form a row."
  }
}
if { [lindex $south_west 3] != [lindex $north_west 3] || [lindex $south_east 1] != [lindex $north_east 1] } {
  utl::error FLW 994 "The middle channel is not the same in both rows."
}

set west_x     [lindex $south_west 1]
set channel_lo [lindex $south_west 3]
set channel_hi [lindex $south_east 1]
set east_x     [lindex $south_east 3]
set south_lo   [lindex $south_west 2]
set south_hi   [lindex $south_west 4]
set north_lo   [lindex $north_west 2]
set north_hi   [lindex $north_west 4]

# Horizontal corridors, south to north, and the vertical spans that tile x
set corridors [list \
  {South band}  [$die yMin] $south_lo \
  {Row channel} $south_hi   $north_lo \
  {North band}  $north_hi   [$die yMax]]
set columns [list \
  west    [$die xMin] $west_x \
  slices  $west_x     $channel_lo \
  channel $channel_lo $channel_hi \
  slices  $channel_hi $east_x \
  east    $east_x     [$die xMax]]

# Cut windows, each cut at its middle
proc windows { low high } {
  set result {}
  for { set from $low } { $from < $high } { incr from $::pitch } {
    set to [expr { min($from + $::pitch, $high) }]
    lappend result [list [expr { ($from + $to) / 2 }] $from $to]
  }
  return $result
}
set x_windows [concat [windows $west_x $channel_lo] [windows $channel_hi $east_x]]
set y_windows [windows $south_lo $north_hi]
set x_cuts [lmap window $x_windows { lindex $window 0 }]
set y_cuts [lmap window $y_windows { lindex $window 0 }]

# ============================================================================
# Reserves
# ============================================================================

# The floorplan stores the reserve of FASTROUTE_TCL on each layer, and the
# global route replaces some of them with SF_GRT_LAYER_ADJUST.
set reserve [dict create]
foreach name {M2 M3 M4 M5 M6 M7} {
  dict set reserve $name [[$tech findLayer $name] getLayerAdjustment]
}
if { [info exists ::env(SF_GRT_LAYER_ADJUST)] } {
  foreach {name share} $::env(SF_GRT_LAYER_ADJUST) {
    dict set reserve $name $share
  }
}

# ============================================================================
# Blockages
# ============================================================================

# Blockages as {along_lo along_hi across_lo across_hi} in the layer direction
proc add_blockage { name x0 y0 x1 y1 } {
  if { ![dict exists $::reserve $name] } {
    return
  }
  if { [[$::tech findLayer $name] getDirection] == "HORIZONTAL" } {
    lappend ::blockages($name) [list $x0 $x1 $y0 $y1]
  } else {
    lappend ::blockages($name) [list $y0 $y1 $x0 $x1]
  }
}
foreach name [dict keys $reserve] {
  set blockages($name) {}
}

# Macro obstructions
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
  set orientation [$inst getOrient]
  foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    if { $layer == "NULL" } {
      continue
    }
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
    switch $orientation {
      R0   { set box [list [expr { $bx0 + $x0 }] [expr { $by0 + $y0 }] [expr { $bx0 + $x1 }] [expr { $by0 + $y1 }]] }
      MY   { set box [list [expr { $bx1 - $x1 }] [expr { $by0 + $y0 }] [expr { $bx1 - $x0 }] [expr { $by0 + $y1 }]] }
      MX   { set box [list [expr { $bx0 + $x0 }] [expr { $by1 - $y1 }] [expr { $bx0 + $x1 }] [expr { $by1 - $y0 }]] }
      R180 { set box [list [expr { $bx1 - $x1 }] [expr { $by1 - $y1 }] [expr { $bx1 - $x0 }] [expr { $by1 - $y0 }]] }
      default {
        utl::error FLW 995 "[$inst getName] stands in $orientation."
      }
    }
    add_blockage [$layer getName] {*}$box
  }
}

# Supply straps, rails and their via stacks
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] } {
        add_blockage [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        continue
      }
      set via [$wire getBlockVia]
      if { $via == "NULL" } {
        set via [$wire getTechVia]
      }
      lassign [$wire getViaXY] vx vy
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if { $layer != "NULL" && [$layer getType] == "ROUTING" } {
          add_blockage [$layer getName] [expr { $vx + [$shape xMin] }] [expr { $vy + [$shape yMin] }] \
            [expr { $vx + [$shape xMax] }] [expr { $vy + [$shape yMax] }]
        }
      }
    }
  }
}

# Routing blockages of the floorplan
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  set layer [$shape getTechLayer]
  if { $layer != "NULL" } {
    add_blockage [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  }
}

# ============================================================================
# Tracks
# ============================================================================

proc layer_tracks { name } {
  set layer [$::tech findLayer $name]
  set grid [$::block findTrackGrid $layer]
  if { $grid == "NULL" } {
    utl::error FLW 996 "No tracks on $name."
  }
  if { [$layer getDirection] == "HORIZONTAL" } {
    return [lsort -integer -unique [$grid getGridY]]
  }
  return [lsort -integer -unique [$grid getGridX]]
}

# A track is blocked within half a wire width and one spacing of a blockage.
# A window offers the fewest tracks free at any point along it, because the
# via stacks under every M5 strap block M2 to M4 tracks for a short length
# only, and a wire through the window must still pass them.
proc free_tracks { name across_lo across_hi along_lo along_hi } {
  set layer  [$::tech findLayer $name]
  set reach  [expr { [$layer getWidth] / 2 + [$layer getSpacing] }]
  set tracks $::tracks($name)
  set first  [expr { [lsearch -sorted -integer -bisect $tracks [expr { $across_lo - 1 }]] + 1 }]
  set last   [lsearch -sorted -integer -bisect $tracks $across_hi]
  if { $last < $first } {
    return 0
  }

  set pieces {}
  set edges [list $along_lo $along_hi]
  foreach blockage $::blockages($name) {
    lassign $blockage lo hi low high
    if { $hi <= $along_lo || $lo >= $along_hi || $high + $reach <= $across_lo
         || $low - $reach >= $across_hi } {
      continue
    }
    set from [expr { max($first, [lsearch -sorted -integer -bisect $tracks [expr { $low - $reach }]] + 1) }]
    set to   [expr { min($last, [lsearch -sorted -integer -bisect $tracks [expr { $high + $reach - 1 }]]) }]
    if { $to < $from } {
      continue
    }
    lappend pieces [list $lo $hi $from $to]
    lappend edges [expr { max($lo, $along_lo) }] [expr { min($hi, $along_hi) }]
  }

  set count [expr { $last - $first + 1 }]
  set fewest $count
  set edges [lsort -integer -unique $edges]
  for { set i 1 } { $i < [llength $edges] } { incr i } {
    set at [expr { ([lindex $edges $i-1] + [lindex $edges $i]) / 2.0 }]
    set blocked [dict create]
    foreach piece $pieces {
      lassign $piece lo hi from to
      if { $lo < $at && $hi > $at } {
        for { set track $from } { $track <= $to } { incr track } {
          dict set blocked $track 1
        }
      }
    }
    set fewest [expr { min($fewest, $count - [dict size $blocked]) }]
  }
  return $fewest
}

# Blockages filed by squares of one cut pitch
proc squares { lo hi low high } {
  set result {}
  for { set i [expr { $lo / $::pitch }] } { $i <= $hi / $::pitch } { incr i } {
    for { set j [expr { $low / $::pitch }] } { $j <= $high / $::pitch } { incr j } {
      lappend result $i,$j
    }
  }
  return $result
}

# Free tracks of each layer and the capacity after reserves in one window
proc window_capacity { names across_lo across_hi along_lo along_hi } {
  set result {}
  set capacity 0.0
  foreach name $names {
    set found [dict create]
    foreach square [squares $along_lo $along_hi [expr { $across_lo - 200 }] [expr { $across_hi + 200 }]] {
      if { [info exists ::filed($name,$square)] } {
        foreach index $::filed($name,$square) {
          dict set found $index 1
        }
      }
    }
    set ::blockages($name) [lmap index [dict keys $found] { lindex $::all_blockages($name) $index }]
    set tracks [free_tracks $name $across_lo $across_hi $along_lo $along_hi]
    lappend result $tracks
    set capacity [expr { $capacity + $tracks * (1.0 - [dict get $::reserve $name]) }]
  }
  return [list {*}$result [expr { int($capacity) }]]
}

foreach name [dict keys $reserve] {
  set tracks($name) [layer_tracks $name]
  set all_blockages($name) $blockages($name)
  set index 0
  foreach blockage $blockages($name) {
    foreach square [squares {*}$blockage] {
      lappend filed($name,$square) $index
    }
    incr index
  }
}

# ============================================================================
# Kinds of nets
# ============================================================================

# Nets joined by buffers
array set group {}
proc group_of { net } {
  set id [$net getId]
  while { [info exists ::group($id)] && $::group($id) != $id } {
    set id $::group($id)
  }
  return $id
}
foreach inst [$block getInsts] {
  if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
    continue
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { $input != "NULL" && $output != "NULL" } {
    set group([group_of $output]) [group_of $input]
  }
}

# Kinds by clock loads, slice pins, ports and names
set control_pins {^(sched|slot_|rst|scan_|lock_)}
set control_ports {^(rst_n|scan_|sos$)}
set control_names {^(sched|slot_|lock_|scan_)|(^|_)(rst|reset)(_|$)}
set group_kind [dict create]
set lane_slices [dict create]
set rank [dict create "" 0 control 1 egress 2 clock 3]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set id [group_of $net]
  set kind ""
  set shift_only 1
  set loads 0
  set clock 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    if { [[$iterm getInst] getMaster] == [[lindex $south_west 0] getMaster] } {
      if { [regexp {^fwd_out_} $pin] } {
        set kind egress
      } elseif { [regexp $control_pins $pin] } {
        set kind control
      } elseif { [regexp {^(fwd|far)_} $pin] } {
        dict set lane_slices $id [[$iterm getInst] getName] 1
      }
    }
    if { [$iterm isInputSignal] } {
      incr loads
      if { $pin ni {SI SE} } {
        set shift_only 0
      }
      if { [$mterm getSigType] == "CLOCK" } {
        set clock 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [regexp $control_ports [$bterm getName]] } {
      set kind control
    }
  }
  regsub {^.*\.} [string map {\\ {}} [$net getName]] {} leaf
  if { $kind == "" && (($loads > 0 && $shift_only) || [regexp $control_names $leaf]) } {
    set kind control
  }
  if { $clock } {
    set kind clock
  }
  if { ![dict exists $group_kind $id]
       || [dict get $rank $kind] > [dict get $rank [dict get $group_kind $id]] } {
    dict set group_kind $id $kind
  }
}

# Repair and hold buffers are told apart by name: synthesis (_123_ and
# hierarchical names), port buffering and scan stitching name theirs
# differently. Clock tree buffers are left out.
set added_buffers 0
set buffered [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]
       || [regexp {^_\d+_$|[.\\/]|^(input|output)\d+$|^scan_out_buffer_\d+$} $name] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output == "NULL" || [dict get $group_kind [group_of $output]] == "clock" } {
    continue
  }
  incr added_buffers
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set buffered [[$iterm getNet] getId] 1
    }
  }
}

proc net_kind { net } {
  set id [group_of $net]
  if { [dict get $::group_kind $id] != "" } {
    return [dict get $::group_kind $id]
  }
  if { [dict exists $::buffered [$net getId]] } {
    return buffer
  }
  return other
}
set kinds {egress control buffer clock other}

# ============================================================================
# Demand
# ============================================================================

# A macro pin counts as standing just outside the macro edge that it lies on,
# so that slice pins on a corridor's edge belong to the corridor.
proc pin_point { iterm } {
  set box  [$iterm getBBox]
  set x    [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y    [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set inst [$iterm getInst]
  if { ![[$inst getMaster] isBlock] } {
    return [list $x $y]
  }
  set macro [$inst getBBox]
  set gaps [list \
    [expr { $x - [$macro xMin] }] [expr { [$macro xMax] - $x }] \
    [expr { $y - [$macro yMin] }] [expr { [$macro yMax] - $y }]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr { [$macro xMin] - 1 }] }
    1 { set x [expr { [$macro xMax] + 1 }] }
    2 { set y [expr { [$macro yMin] - 1 }] }
    3 { set y [expr { [$macro yMax] + 1 }] }
  }
  return [list $x $y]
}

proc distance { low high from to } {
  return [expr { max(0, $from - $high, $low - $to) }]
}

# Interval between the pins on the two sides of a cut, across it. Where the
# ranges of the two sides overlap, it is the overlap, and otherwise the gap
# between them. A crossing inside it costs no wire beyond what the pins need.
proc between { low_a high_a low_b high_b } {
  set low  [expr { max($low_a, $low_b) }]
  set high [expr { min($high_a, $high_b) }]
  return [list [expr { min($low, $high) }] [expr { max($low, $high) }]]
}

# Cuts crossed by one net, each with both sides' ranges across and column
# masks. Points are {along across column}.
proc crossings { points cuts } {
  set points [lsort -integer -index 0 $points]
  set count [llength $points]
  set first [lindex $points 0 0]
  set last  [lindex $points end 0]
  set start [expr { [lsearch -sorted -integer -bisect $cuts $first] + 1 }]
  if { $start >= [llength $cuts] || [lindex $cuts $start] > $last } {
    return {}
  }
  set before {}
  lassign [lindex $points 0] along low high
  set high $low
  set mask 0
  foreach point $points {
    lassign $point along across column
    set low  [expr { min($low, $across) }]
    set high [expr { max($high, $across) }]
    set mask [expr { $mask | (1 << $column) }]
    lappend before [list $low $high $mask]
  }
  set after [lrepeat $count {}]
  lassign [lindex $points end] along low
  set high $low
  set mask 0
  for { set i [expr { $count - 1 }] } { $i >= 0 } { incr i -1 } {
    lassign [lindex $points $i] along across column
    set low  [expr { min($low, $across) }]
    set high [expr { max($high, $across) }]
    set mask [expr { $mask | (1 << $column) }]
    lset after $i [list $low $high $mask]
  }

  set result {}
  set split 0
  for { set index $start } { $index < [llength $cuts] } { incr index } {
    if { [lindex $cuts $index] > $last } {
      break
    }
    while { [lindex $points $split 0] < [lindex $cuts $index] } {
      incr split
    }
    lappend result [list $index {*}[lindex $before $split-1] {*}[lindex $after $split]]
  }
  return $result
}

# Horizontal corridors of least distance to the interval between the sides.
# Over a slice a net crosses a vertical cut only inside a corridor, and it
# reaches any corridor from any pin by vertical wire alone.
proc corridor_choice { low_a high_a low_b high_b } {
  lassign [between $low_a $high_a $low_b $high_b] low high
  set best {}
  set least {}
  foreach {name from to} $::corridors {
    set extra [distance $low $high $from $to]
    if { $least == "" || $extra < $least } {
      set least $extra
      set best [list $name]
    } elseif { $extra == $least } {
      lappend best $name
    }
  }
  return $best
}

# Columns of least extra wire for a crossing of a horizontal cut at y. A
# side reaches a column at y by vertical wire alone when it has a pin in that
# column. Otherwise it must run across the slices, which it can do only in a
# corridor, and pays twice the distance from the nearest corridor to the
# span between y and its farthest pin. An inner-edge pin at the height of a
# row is therefore bound to the middle channel.
proc column_choice { y net_low net_high low_a high_a mask_a low_b high_b mask_b } {
  lassign [between $low_a $high_a $low_b $high_b] low high
  set detour_below {}
  set detour_above {}
  foreach {name from to} $::corridors {
    lappend detour_below [distance $net_low $y $from $to]
    lappend detour_above [distance $y $net_high $from $to]
  }
  set detour_below [expr { 2 * [tcl::mathfunc::min {*}$detour_below] }]
  set detour_above [expr { 2 * [tcl::mathfunc::min {*}$detour_above] }]
  set best {}
  set least {}
  set column 0
  foreach {name from to} $::columns {
    set extra [expr { 2 * [distance $low $high $from $to] }]
    if { !($mask_a & (1 << $column)) } {
      incr extra $detour_below
    }
    if { !($mask_b & (1 << $column)) } {
      incr extra $detour_above
    }
    if { $least == "" || $extra < $least } {
      set least $extra
      set best [list $name]
    } elseif { $extra == $least } {
      lappend best $name
    }
    incr column
  }
  return $best
}

proc column_of { x } {
  set column 0
  foreach {name from to} $::columns {
    if { $x <= $to } {
      return $column
    }
    incr column
  }
  return [expr { $column - 1 }]
}

# A net must cross a vertical cut inside a corridor when it has pins on both
# sides of the cut and that corridor is the only one where the crossing adds
# the least wire (none, as a rule) to what its pins need. Slice pins on the
# edge of a corridor count as inside it (pin_point). A net with several such
# corridors may take any of them, and is counted in each as open. The middle
# channel is judged the same way at horizontal cuts, against the slices
# (crossed on M7), the west end and the east edge. Nets that cross the middle
# of the channel at the height of a row are counted apart, lanes among them.
set channel_middle [expr { ($channel_lo + $channel_hi) / 2 }]
set rows [list south $south_lo $south_hi north $north_lo $north_hi]

set demand [dict create]
set net_count [dict create]
set unplaced {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  # Pin positions
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
      lappend unplaced [$inst getName]
      continue
    }
    lappend points [pin_point $iterm]
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
      lappend unplaced [$bterm getName]
      continue
    }
    set box [$bterm getBBox]
    lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  if { [llength $points] < 2 } {
    continue
  }
  set kind [net_kind $net]
  dict incr net_count $kind

  # Corridor cuts
  set points [lmap point $points { list {*}$point [column_of [lindex $point 0]] }]
  foreach crossing [crossings $points $x_cuts] {
    set names [corridor_choice {*}[lrange $crossing 1 2] {*}[lrange $crossing 4 5]]
    set index [lindex $crossing 0]
    foreach name $names {
      dict incr demand [list $name $index $kind]
      dict incr demand [list $name $index $kind open] [expr { [llength $names] > 1 }]
    }
  }

  # Channel cuts
  set ys [lmap point $points { lindex $point 1 }]
  set net_low  [tcl::mathfunc::min {*}$ys]
  set net_high [tcl::mathfunc::max {*}$ys]
  set turned [lmap point $points { list [lindex $point 1] [lindex $point 0] [lindex $point 2] }]
  foreach crossing [crossings $turned $y_cuts] {
    set index [lindex $crossing 0]
    set names [column_choice [lindex $y_cuts $index] $net_low $net_high {*}[lrange $crossing 1 end]]
    if { "channel" in $names } {
      dict incr demand [list channel $index $kind]
      dict incr demand [list channel $index $kind open] [expr { [llength $names] > 1 }]
    }
  }

  # Across the channel
  foreach crossing [crossings $points [list $channel_middle]] {
    lassign [between {*}[lrange $crossing 1 2] {*}[lrange $crossing 4 5]] low high
    set row ""
    foreach {name from to} $rows {
      if { $low > $from && $high < $to } {
        set row $name
      }
    }
    if { $row == "" } {
      continue
    }
    set id [group_of $net]
    set lane [expr { [dict exists $lane_slices $id] && [dict size [dict get $lane_slices $id]] >= 2 }]
    set band [expr { (($low + $high) / 2 - $south_lo) / $pitch }]
    if { $band < 0 || $band >= [llength $y_windows] } {
      utl::error FLW 998 "[$net getName] crosses the middle channel outside the rows."
    }
    dict incr demand [list lanes $band [expr { $lane ? "lane" : "other" }]]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 997 "[llength $unplaced] pins are not placed, first [lrange $unplaced 0 4]."
}

# ============================================================================
# Report
# ============================================================================

set out [open $::env(CORRIDOR_REPORT) w]

proc count { key } {
  return [expr { [dict exists $::demand $key] ? [dict get $::demand $key] : 0 }]
}

proc percent { demand capacity } {
  if { $capacity == 0 } {
    return [expr { $demand == 0 ? "0.0" : "full" }]
  }
  return [format %.1f [expr { 100.0 * $demand / $capacity }]]
}

# Table of one corridor, rows kept for the summary
proc cut_table { out title name layers across_lo across_hi windows axis } {
  puts $out ""
  puts $out $title
  puts $out [format "%-9s %5s %5s %5s %8s %7s %7s %7s %7s %7s %7s %7s %7s %7s" \
    "Cut $axis" {*}$layers Capacity Egress Control Buffer Clock Other Total Open Total% Bound%]
  set rows {}
  set index 0
  foreach window $windows {
    lassign $window cut from to
    set capacity [window_capacity $layers $across_lo $across_hi $from $to]
    set figures [lmap kind $::kinds { count [list $name $index $kind] }]
    set opens   [lmap kind $::kinds { count [list $name $index $kind open] }]
    set total [tcl::mathop::+ {*}$figures]
    set open  [tcl::mathop::+ {*}$opens]
    set largest [lindex [lsort -integer -decreasing -index 1 \
      [lmap kind $::kinds figure $figures part $opens { list $kind $figure $part }]] 0]
    puts $out [format "%9s %5d %5d %5d %8d %7d %7d %7d %7d %7d %7d %7d %7s %7s" \
      [um $cut] {*}$capacity {*}$figures $total $open \
      [percent $total [lindex $capacity end]] [percent [expr { $total - $open }] [lindex $capacity end]]]
    lappend rows [list $total $open [lindex $capacity end] "$axis [um $cut]" {*}$largest]
    incr index
  }
  return $rows
}

# Worst row of a table by a share of its capacity
proc worst { rows share } {
  set best {}
  set most -1.0
  foreach row $rows {
    lassign $row total open capacity
    set demand [expr { $share == "total" ? $total : $total - $open }]
    set ratio [expr { $capacity > 0 ? double($demand) / $capacity : ($demand > 0 ? 1e9 : 0.0) }]
    if { $ratio > $most } {
      set most $ratio
      set best $row
    }
  }
  return $best
}

# Header
puts $out "Corridor demand of sf_core"
puts $out ""
puts $out [format "%-26s %s" Database [file join $::env(RESULTS_DIR) $::env(CORRIDOR_DB)]]
puts $out [format "%-26s %s um" "Cut pitch" [um $pitch]]
puts $out [format "%-26s %s" Reserves [join [lmap {name share} $reserve { format "%s %.2f" $name $share }] "  "]]
puts $out [format "%-26s %d" "Repair and hold buffers" $added_buffers]
foreach kind $kinds {
  puts $out [format "%-26s %d" "Signal nets, $kind" [expr { [dict exists $net_count $kind] ? [dict get $net_count $kind] : 0 }]]
}
puts $out ""
puts $out "Tracks are those free at the narrowest point of each window, and Capacity"
puts $out "is their sum after the reserves. Total counts the nets that must or may"
puts $out "cross a cut inside the corridor, Open those that could cross elsewhere"
puts $out "(in another corridor, or on M7 over a slice) at no extra length, and"
puts $out "Bound % leaves them out."

# Horizontal corridors
set tables [dict create]
foreach {name low high} $corridors {
  dict set tables $name [cut_table $out "$name, y [um $low] to [um $high] um, vertical cuts" $name \
    {M2 M4 M6} $low $high $x_windows x]
}

# Middle channel
dict set tables {Middle channel} [cut_table $out \
  "Middle channel, x [um $channel_lo] to [um $channel_hi] um, horizontal cuts" channel \
  {M3 M5 M7} $channel_lo $channel_hi $y_windows y]

puts $out ""
puts $out "Middle channel, nets across it at row height, per window of y"
puts $out [format "%-19s %5s %5s %5s %8s %7s %7s %7s" "Window y" M2 M4 M6 Capacity Lanes Other Total%]
set rows {}
set index 0
foreach window $y_windows {
  lassign $window cut from to
  set capacity [window_capacity {M2 M4 M6} $from $to $channel_lo $channel_hi]
  set lanes [count [list lanes $index lane]]
  set other [count [list lanes $index other]]
  set total [expr { $lanes + $other }]
  puts $out [format "%-19s %5d %5d %5d %8d %7d %7d %7s" "[um $from]-[um $to]" {*}$capacity \
    $lanes $other [percent $total [lindex $capacity end]]]
  set largest [expr { $lanes >= $other ? [list lane $lanes 0] : [list other $other 0] }]
  lappend rows [list $total 0 [lindex $capacity end] "y [um $cut]" {*}$largest]
  incr index
}
dict set tables {Channel, across} $rows

# Summary
set summary {}
lappend summary "" "Summary, cut of each corridor with the highest Total %"
lappend summary [format "%-16s %-11s %7s %7s %8s %7s %7s  %s" Corridor Cut Total Open Capacity Total% Bound% "Largest kind"]
dict for {name rows} $tables {
  lassign [worst $rows total] total open capacity cut kind largest part
  lappend summary [format "%-16s %-11s %7d %7d %8d %7s %7s  %s" $name $cut $total $open $capacity \
    [percent $total $capacity] [percent [expr { $total - $open }] $capacity] "$kind $largest ($part open)"]
}
lappend summary "" "Summary, cut of each corridor with the highest Bound %"
lappend summary [format "%-16s %-11s %7s %8s %7s" Corridor Cut Bound Capacity Bound%]
dict for {name rows} $tables {
  lassign [worst $rows bound] total open capacity cut
  lappend summary [format "%-16s %-11s %7d %8d %7s" $name $cut [expr { $total - $open }] $capacity \
    [percent [expr { $total - $open }] $capacity]]
}
puts $out [join $summary "\n"]
close $out
puts [join $summary "\n"]
