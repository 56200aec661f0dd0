# ============================================================================
# pin_util.tcl  Pin placement on free tracks by port name
# ============================================================================

# Bits of a bus port, in index order
proc port_bits { block bus } {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { $name == $bus } {
      lappend bits [list 0 $name]
    } elseif { [regexp "^${bus}\\\[(\\d+)\\\]\$" $name -> index] } {
      lappend bits [list $index $name]
    }
  }
  if { [llength $bits] == 0 } {
    utl::error FLW 931 "Port $bus not found."
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Bits of one port column of a bus that is packed by port
proc column_bits { block bus column columns } {
  set bits [port_bits $block $bus]
  set width [expr { [llength $bits] / $columns }]
  if { $width * $columns != [llength $bits] } {
    utl::error FLW 932 "Bus $bus has [llength $bits] bits, not a multiple of $columns."
  }
  return [lrange $bits [expr { $column * $width }] [expr { ($column + 1) * $width - 1 }]]
}

# Track positions on a layer, in microns, clear of its supply shapes
proc free_tracks { block layer_name low high } {
  set tech  [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set vertical [expr { [$layer getDirection] == "VERTICAL" }]
  # Straps are wide metal, which takes three times the minimum spacing
  set clearance [expr { 2 * [$layer getPitch] }]

  set blocked {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getTechLayer] != $layer } {
          continue
        }
        if { $vertical } {
          lappend blocked [list [expr { [$box xMin] - $clearance }] [expr { [$box xMax] + $clearance }]]
        } else {
          lappend blocked [list [expr { [$box yMin] - $clearance }] [expr { [$box yMax] + $clearance }]]
        }
      }
    }
  }

  set grid [$block findTrackGrid $layer]
  set positions [expr { $vertical ? [$grid getGridX] : [$grid getGridY] }]
  set low_dbu  [ord::microns_to_dbu $low]
  set high_dbu [ord::microns_to_dbu $high]
  set free {}
  foreach position $positions {
    if { $position < $low_dbu || $position > $high_dbu } {
      continue
    }
    set clear 1
    foreach span $blocked {
      if { $position >= [lindex $span 0] && $position <= [lindex $span 1] } {
        set clear 0
        break
      }
    }
    if { $clear } {
      lappend free [ord::dbu_to_microns $position]
    }
  }
  return $free
}

# Spread pins evenly over the free tracks of one edge span
proc spread_pins { block pins layer edge low high } {
  suppress_message PPL 70
  set tracks [free_tracks $block $layer $low $high]
  set count [llength $pins]
  set room  [llength $tracks]
  if { $room < 2 * $count } {
    utl::error FLW 933 "$count pins need twice as many free $layer tracks in $low..$high um, found $room."
  }
  set die [$block getDieArea]
  set west  [ord::dbu_to_microns [$die xMin]]
  set east  [ord::dbu_to_microns [$die xMax]]
  set south [ord::dbu_to_microns [$die yMin]]
  set north [ord::dbu_to_microns [$die yMax]]
  for { set i 0 } { $i < $count } { incr i } {
    set track [lindex $tracks [expr { int(($i + 0.5) * $room / $count) }]]
    switch $edge {
      north { set location [list $track $north] }
      south { set location [list $track $south] }
      west  { set location [list $west $track] }
      east  { set location [list $east $track] }
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location \
      -force_to_die_boundary
  }
}
