# ============================================================================
# check_bus_plan.tcl  Routed top against the bus plan
# ============================================================================

foreach path [list $::env(CHECK_DB) $::env(CHECK_SLICE_DB)] {
  if { ![file exists $path] } {
    puts "FAIL databases: $path does not exist"
    exit 1
  }
}
read_db $::env(CHECK_DB)
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(CHECK_SLICE_DB)
set block       [ord::get_db_block]
set slice_block [[$slice_db getChip] getBlock]
if { [info exists ::env(CHECK_DAMAGE)] } {
  source $::env(CHECK_DAMAGE)
}

set ::passed 0
set ::failed 0

proc verdict { item figure problems } {
  if { [llength $problems] == 0 } {
    puts "PASS $item: $figure"
    incr ::passed
  } else {
    puts "FAIL $item: $figure; [llength $problems] problems, first [join [lrange $problems 0 4] {; }]"
    # Every problem on a line of its own, so that one is not hidden by many
    foreach problem $problems {
      puts "  problem: $item: $problem"
    }
    incr ::failed
  }
}

proc um { dbu } {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc plain { name } {
  return [string map {\\ {}} $name]
}

proc box_of { rect } {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlaps { a b } {
  return [expr { min([lindex $a 2], [lindex $b 2]) > max([lindex $a 0], [lindex $b 0])
                 && min([lindex $a 3], [lindex $b 3]) > max([lindex $a 1], [lindex $b 1]) }]
}

proc bloat { box margin } {
  lassign $box x0 y0 x1 y1
  return [list [expr { $x0 - $margin }] [expr { $y0 - $margin }] [expr { $x1 + $margin }] [expr { $y1 + $margin }]]
}

proc kind { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    return block
  } elseif { [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name] } {
    return register
  } elseif { [regexp {^(BUF|HB\d|CKBUF)} $name] } {
    return buffer
  } elseif { [regexp {^(INV|CKINV)} $name] } {
    return inverter
  }
  return logic
}

if { [$block getName] != "sf_core" || [$slice_block getName] != "sf_slice" } {
  puts "FAIL databases: [$block getName] and [$slice_block getName] read, not sf_core and sf_slice"
  exit 1
}

# ============================================================================
# Bus groups of the slice pins
# ============================================================================

# Each group lists its pin patterns with the unit that holds the column
# register at the top. Per-port buses name the column of the register too.
set groups {
  ingress     {{wr_*         {g_port\[%p\]\.u_queue_ctrl\.}}}
  dispatch    {{dsp_*        {g_port\[%p\]\.u_queue_ctrl\.}}}
  acknowledge {{ack          {g_port\[%p\]\.u_ack_compare\.}}
               {ack_ok       {g_port\[%p\]\.u_ack_compare\.}}}
  egress      {{out_*        {g_port\[%p\]\.u_egress_merge\.}}}
  west        {{slot_*       {u_schedule\.}}
               {sched        {u_schedule\.}}
               {lock_*       {u_ahb_regs\.}}}
  control     {{rst_n        {u_reset_tree\.}}
               {scan_*       port}}
  clock       {{clk          tree}}
}
set per_port {wr_valid wr_first wr_buf wr_data dsp_valid dsp_buf dsp_tag ack ack_ok
              out_valid out_soc out_src out_data}

proc bus_of { pin } {
  regsub {\[\d+\]$} $pin {} bus
  return $bus
}

proc group_of { pin } {
  foreach {group rules} $::groups {
    foreach rule $rules {
      if { [string match [lindex $rule 0] [bus_of $pin]] } {
        return [list $group [lindex $rule 1]]
      }
    }
  }
  return {}
}

set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sf_slice" } {
    lappend slices $inst
  }
}
if { [llength $slices] != 4 } {
  puts "FAIL databases: [llength $slices] slice instances in the top, not 4"
  exit 1
}
set slice_master [[lindex $slices 0] getMaster]

# Bits per port of each packed bus
set bus_width [dict create]
foreach mterm [$slice_master getMTerms] {
  dict incr bus_width [bus_of [$mterm getName]]
}

set pins_per_slice [dict create]
set unknown {}
foreach mterm [$slice_master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  set found [group_of [$mterm getName]]
  if { $found == {} } {
    lappend unknown [$mterm getName]
    continue
  }
  dict incr pins_per_slice [lindex $found 0]
}
if { [llength $unknown] > 0 } {
  puts "FAIL bus groups: slice pins in no group, first [lrange $unknown 0 4]"
  exit 1
}

# Channels between the slices, for the place of repeaters
set channels {}
set ordered [lsort -command { apply {{a b} { expr { [[$b getBBox] yMin] - [[$a getBBox] yMin] } }} } $slices]
for { set i 1 } { $i < [llength $ordered] } { incr i } {
  set upper [[lindex $ordered [expr { $i - 1 }]] getBBox]
  set lower [[lindex $ordered $i] getBBox]
  lappend channels [list [$upper xMin] [$lower yMax] [$upper xMax] [$upper yMin]]
}

proc in_channel { inst } {
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach channel $::channels {
    if { $x > [lindex $channel 0] && $x < [lindex $channel 2] && $y > [lindex $channel 1] && $y < [lindex $channel 3] } {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Column registers and stations
# ============================================================================

# A station is a register between the column register and the slice pin.
# Walks pass buffers and inverters on the launch side, and any logic on the
# capture side, where the compare and merge stand before their registers.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list cell $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] in {INPUT INOUT} } {
      return [list port $bterm]
    }
  }
  return {none NULL}
}

proc input_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        break
      }
    }
  }
  return [$iterm getNet]
}

proc launch_walk { net expected group } {
  set stations 0
  for { set step 0 } { $step < 64 } { incr step } {
    lassign [driver_of $net] source driver
    if { $source == "none" } {
      return [list $stations "[$net getName] has no driver" {}]
    }
    if { $source == "port" } {
      if { $expected == "port" } {
        return [list $stations {} [$driver getName]]
      }
      return [list $stations "[$net getName] driven straight from port [$driver getName]" {}]
    }
    set inst [$driver getInst]
    switch [kind $inst] {
      buffer {
        dict set ::repeaters $group [$inst getName] 1
        set net [input_net $inst A]
      }
      inverter {
        set net [input_net $inst A]
      }
      register {
        if { $expected != "port" && [regexp "^$expected" [plain [$inst getName]]] } {
          return [list $stations {} [$inst getName]]
        }
        incr stations
        set net [input_net $inst D]
      }
      default {
        return [list $stations "[$net getName] driven by [[$inst getMaster] getName] [plain [$inst getName]]" {}]
      }
    }
    if { $net == "NULL" } {
      return [list $stations "walk from [plain [$inst getName]] ends on an open input" {}]
    }
  }
  return [list $stations "walk does not end within 64 cells" {}]
}

proc capture_walk { net expected group } {
  set stations 0
  set queue [list $net 0]
  set seen [dict create]
  set problem {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net depth]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    if { [dict size $seen] > 512 || $depth > 12 } {
      return [list $stations "capture cone of [$net getName] does not end in registers"]
    }
    foreach bterm [$net getBTerms] {
      if { $expected != "port" } {
        set problem "[$net getName] reaches port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set kind [kind $inst]
      if { $kind == "register" } {
        if { $expected != "port" && [regexp "^$expected" [plain [$inst getName]]] } {
          continue
        }
        incr stations
      } elseif { $kind == "block" } {
        set problem "[$net getName] reaches [$inst getName] without a register"
        continue
      } elseif { $kind == "buffer" } {
        dict set ::repeaters $group [$inst getName] 1
      }
      set next [expr { $kind == "logic" ? $depth + 1 : $depth }]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [$output getNet] $next
        }
      }
    }
  }
  return [list $stations $problem]
}

set ::repeaters [dict create]
set stations_of [dict create]
set bits_of [dict create]
set problems {}
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    lassign [group_of $pin] group expected
    if { $expected == "tree" } {
      dict set bits_of $group [$net getName] 1
      continue
    }
    set bus [bus_of $pin]
    if { $bus in $per_port } {
      regexp {\[(\d+)\]$} $pin -> bit
      set port [expr { $bit / ([dict get $bus_width $bus] / 16) }]
      set expected [string map [list %p $port] $expected]
    }
    # Inputs shared by the four slices count once, by their column register
    if { [$iterm isInputSignal] } {
      lassign [launch_walk $net $expected $group] stations problem source
    } else {
      lassign [capture_walk $net $expected $group] stations problem
      set source [$slice getName]/$pin
    }
    dict set bits_of $group $source 1
    dict incr stations_of $group $stations
    if { $stations > 0 } {
      lappend problems "[$slice getName]/$pin behind $stations station(s)"
    }
    if { $problem != {} } {
      lappend problems "[$slice getName]/$pin: $problem"
    }
  }
}
set station_problems $problems

# ============================================================================
# Feedthroughs
# ============================================================================

# A slice input that reaches a slice output through wire or repeaters alone
set feedthroughs [dict create]
set problems {}
foreach bterm [$slice_block getBTerms] {
  if { [$bterm getIoType] != "INPUT" || [$bterm getSigType] != "SIGNAL" || [$bterm getName] == "clk" } {
    continue
  }
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach other [$net getBTerms] {
      if { [$other getIoType] == "OUTPUT" } {
        dict incr feedthroughs [lindex [group_of [$bterm getName]] 0]
        lappend problems "[$bterm getName] to [$other getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [kind [$iterm getInst]] in {buffer inverter} } {
        lappend queue [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
  }
}
set feedthrough_problems $problems

# ============================================================================
# Wires over the slices
# ============================================================================

# A top wire below M7 may lie inside a slice outline only where it lands on a
# pin of its own net. The margin covers the via enclosure at the pin edge.
set landing_margin [ord::microns_to_dbu 0.3]
set top_layer M7
set slice_boxes [dict create]
foreach slice $slices {
  dict set slice_boxes [$slice getName] [box_of [$slice getBBox]]
}

set layers_of [dict create]
set wired 0
set unrouted {}
set shapes_over 0
set layer_problems {}
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set group passing
  set landings {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] == "sf_slice" } {
      set group [lindex [group_of [[$iterm getMTerm] getName]] 0]
      lappend landings [$inst getName] [bloat [box_of [$iterm getBBox]] $landing_margin]
    }
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    if { $landings != {} } {
      lappend unrouted [$net getName]
    }
    continue
  }
  incr wired
  $path_itr begin $wire
  while { [$path_itr getNextPath $path] } {
    while { [$path_itr getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      dict for {name outline} $slice_boxes {
        if { ![overlaps $box $outline] } {
          continue
        }
        incr shapes_over
        if { [$shape isVia] } {
          set layer [[[$shape getTechVia] getBottomLayer] getName]/[[[$shape getTechVia] getTopLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if { $layer == $top_layer } {
          dict set layers_of $group $layer 1
          continue
        }
        set landed 0
        foreach {owner pin_box} $landings {
          if { $owner == $name && [overlaps $box $pin_box] } {
            set landed 1
          }
        }
        if { !$landed } {
          dict set layers_of $group $layer 1
          lappend layer_problems "[plain [$net getName]] on $layer over $name at\
            [um [lindex $box 0]],[um [lindex $box 1]]"
        }
      }
    }
  }
}

if { $wired == 0 } {
  lappend layer_problems "no routed net to judge"
}

# ============================================================================
# Top cells inside the slices
# ============================================================================

set cell_problems {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [box_of [$inst getBBox]]
  dict for {name outline} $slice_boxes {
    if { [overlaps $box $outline] } {
      lappend cell_problems "[plain [$inst getName]] inside $name"
    }
  }
}

# ============================================================================
# Report
# ============================================================================

puts [format "INFO %-12s %10s %9s %-16s %10s %9s %9s %13s" \
  group pins/slice bits "layers over" repeaters "in chan." stations feedthroughs]
foreach group [concat [dict keys $groups] passing] {
  set repeater_names [expr { [dict exists $::repeaters $group] ? [dict keys [dict get $::repeaters $group]] : {} }]
  set channel_count 0
  foreach name $repeater_names {
    incr channel_count [in_channel [$block findInst $name]]
  }
  set layers [expr { [dict exists $layers_of $group] ? [join [lsort [dict keys [dict get $layers_of $group]]] ,] : "-" }]
  set pins [expr { [dict exists $pins_per_slice $group] ? [dict get $pins_per_slice $group] : "-" }]
  set nets [expr { [dict exists $bits_of $group] ? [dict size [dict get $bits_of $group]] : "-" }]
  set stations [expr { [dict exists $stations_of $group] ? [dict get $stations_of $group] : "-" }]
  set through [expr { [dict exists $feedthroughs $group] ? [dict get $feedthroughs $group] : 0 }]
  if { $group in {clock passing} } {
    set stations -
    set through -
  }
  puts [format "INFO %-12s %10s %9s %-16s %10d %9d %9s %13s" \
    $group $pins $nets $layers [llength $repeater_names] $channel_count $stations $through]
}

set slice_net_names [dict create]
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      dict set slice_net_names [[$iterm getNet] getName] 1
    }
  }
}
set slice_nets [dict size $slice_net_names]
verdict "top nets at the slice pins routed" \
  "[expr { $slice_nets - [llength $unrouted] }] of $slice_nets have wires" \
  [lmap name $unrouted { plain $name }]
verdict "top wires over the slices on $top_layer only" \
  "$shapes_over shapes of $wired routed nets over the slices" $layer_problems
verdict "no top cell inside a slice" "[llength $cell_problems] cells" $cell_problems
verdict "no feedthrough in sf_slice" "[llength $feedthrough_problems] paths" $feedthrough_problems
verdict "column registers at the slice pins" \
  "[tcl::mathop::+ {*}[dict values $stations_of]] stations (plan 0)" $station_problems

puts "check_bus_plan: $::passed passed, $::failed failed"
if { $::failed > 0 } {
  exit 1
}
