# ============================================================================
# layout_boxes.tcl  Outline, macros, fences and cells as boxes
# ============================================================================

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

proc box_line { kind box } {
  return "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}

puts $out [box_line die [$block getDieArea]]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out [box_line fence $box]
  }
}

# Cells by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master getType] != "CORE" } {
    continue
  } elseif { [regexp {^(SDF|DFF|ICG)} $name] } {
    set kind flop
  } elseif { [regexp {^(BUF|HB|INVx[0-9]+[^p])} $name] } {
    set kind buffer
  } else {
    set kind logic
  }
  puts $out [box_line $kind [$inst getBBox]]
}
close $out
