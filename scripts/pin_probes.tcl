# ============================================================================
# pin_probes.tcl  Probe points of every pin of a routed level
# ============================================================================

# Writes one line per pin: net, pin, layer, x and y in database units, at
# the middle of the pin's lowest shape. Blocks and SRAMs also get a line per
# pin shape, so that the trace can put their pins in place of their layout.

read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set out [open $::env(PROBE_FILE) w]

# Master box in die coordinates
proc place_box { inst box } {
  lassign [$inst getOrigin] x y
  set corners {}
  foreach {u v} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch [$inst getOrient] {
      R0     { lappend corners [expr { $x + $u }] [expr { $y + $v }] }
      R90    { lappend corners [expr { $x - $v }] [expr { $y + $u }] }
      R180   { lappend corners [expr { $x - $u }] [expr { $y - $v }] }
      R270   { lappend corners [expr { $x + $v }] [expr { $y - $u }] }
      MY     { lappend corners [expr { $x - $u }] [expr { $y + $v }] }
      MX     { lappend corners [expr { $x + $u }] [expr { $y - $v }] }
      MXR90  { lappend corners [expr { $x + $v }] [expr { $y + $u }] }
      MYR90  { lappend corners [expr { $x - $v }] [expr { $y - $u }] }
    }
  }
  lassign $corners x0 y0 x1 y1
  return [list [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] [expr { max($x0, $x1) }] [expr { max($y0, $y1) }]]
}

# Lowest routing shape of a master pin
proc lowest_box { inst mterm } {
  set best {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
        continue
      }
      set level [$layer getRoutingLevel]
      if { $best eq {} || $level < [lindex $best 0] } {
        set best [list $level [$layer getName] [place_box $inst $box]]
      }
    }
  }
  return $best
}

set pins 0
set shapes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set boxed [expr { [$master isBlock] }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set mterm [$iterm getMTerm]
    set best [lowest_box $inst $mterm]
    if { $best eq {} } {
      continue
    }
    lassign $best level layer rect
    lassign $rect x0 y0 x1 y1
    puts $out [format "P\t%s\t%s/%s\t%s\t%d\t%d" [$net getName] [$inst getName] [$mterm getName] \
      $layer [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
    incr pins

    # Pin shapes of a block, which stand for its layout in the trace
    if { $boxed } {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set tech_layer [$box getTechLayer]
          if { $tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING" } {
            continue
          }
          puts $out [format "S\t%s\t%s\t%d\t%d\t%d\t%d" [$master getName] [$tech_layer getName] \
            {*}[place_box $inst $box]]
          incr shapes
        }
      }
    }
  }
}

# Die pins
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
        continue
      }
      puts $out [format "P\t%s\t%s\t%s\t%d\t%d" [$net getName] [$bterm getName] [$layer getName] \
        [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      incr pins
      break
    }
    break
  }
}
puts $out [format "D\t%d" [$block getDbUnitsPerMicron]]
close $out
puts "pin probes: $pins pins, $shapes block pin shapes"
