# ============================================================================
# fence_util.tcl  Fence members by name and fan-in
# ============================================================================

proc fence_sequential { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]] }]
}

# Members of each fence, as a dict from owner to instances
# Registers, clock gates and macros are owned by name through owner_command,
# which returns "free" for a name that belongs to no fence. A combinational
# cell takes the owner of every register in whose fan-in it lies, so a gate
# that feeds two fences, or a fence and free logic, stays free.
proc fence_members { block owner_command } {
  set labels [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if { [fence_sequential $inst] } {
      lappend queue [list $inst [{*}$owner_command [string map {\\ {}} [$inst getName]]]]
    }
  }
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && [$bterm getNet] != "NULL" } {
      set driver [[$bterm getNet] getFirstOutput]
      if { $driver != "NULL" } {
        lappend queue [list [$driver getInst] free]
      }
    }
  }

  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item inst owner
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || [fence_sequential [$driver getInst]] } {
        continue
      }
      set key [[$driver getInst] getId]
      if { [dict exists $labels $key] && $owner in [dict get $labels $key] } {
        continue
      }
      dict lappend labels $key $owner
      lappend queue [list [$driver getInst] $owner]
    }
  }

  set members [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "CORE" } {
      continue
    }
    set owner free
    if { [fence_sequential $inst] } {
      set owner [{*}$owner_command [string map {\\ {}} [$inst getName]]]
    } elseif { [dict exists $labels [$inst getId]] && [llength [dict get $labels [$inst getId]]] == 1 } {
      set owner [dict get $labels [$inst getId]]
    }
    if { $owner != "free" } {
      dict lappend members $owner $inst
    }
  }
  return $members
}

# Exclusive region over boxes in dbu, holding the given instances
proc create_fence { block name boxes insts } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set room 0.0
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
    set room [expr { $room + double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1]) }]
  }
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $insts {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  set dbu2 [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
  utl::info FLW 952 "Fence $name: [llength $insts] cells, [format %.0f [expr { $area / $dbu2 }]] um2\
    on [format %.0f [expr { $room / $dbu2 }]] um2 ([format %.1f [expr { 100 * $area / $room }]] %)."
}
