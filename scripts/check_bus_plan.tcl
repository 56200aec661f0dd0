# ============================================================================
# check_bus_plan.tcl  Top and slice databases against the bus plan
# ============================================================================

foreach name {CHECK_DB CHECK_SLICE_DB} {
  if { ![info exists ::env($name)] } {
    puts "FAIL databases: $name is not set"
    exit 1
  }
  if { ![file exists $::env($name)] } {
    puts "FAIL databases: $::env($name) does not exist"
    exit 1
  }
}
read_db $::env(CHECK_DB)
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(CHECK_SLICE_DB)
set block       [ord::get_db_block]
set slice_block [[$slice_db getChip] getBlock]
if { [$block getName] != "sf_core" || [$slice_block getName] != "sf_slice" } {
  puts "FAIL databases: [$block getName] and [$slice_block getName] read, not sf_core and sf_slice"
  exit 1
}
if { [info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) != "" } {
  source $::env(CHECK_DAMAGE)
}

set ::passed 0
set ::failed 0

proc verdict { item figure problems } {
  set unique [dict create]
  foreach problem $problems {
    dict set unique $problem 1
  }
  set problems [dict keys $unique]
  if { [llength $problems] == 0 } {
    puts "PASS $item: $figure"
    incr ::passed
  } else {
    puts "FAIL $item: $figure; [plural [llength $problems] problem], first [join [lrange $problems 0 2] {; }]"
    foreach problem $problems {
      puts "  problem: $item: $problem"
    }
    incr ::failed
  }
}

proc plural { count noun } {
  return [expr { $count == 1 ? "1 $noun" : "$count ${noun}s" }]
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

proc bus_of { pin } {
  regsub {\[\d+\]$} $pin {} bus
  return $bus
}

proc kind { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    return block
  } elseif { [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name] } {
    return register
  } elseif { [regexp {^(BUF|HB\d|CKBUF)} $name] } {
    return buffer
  } elseif { [regexp {^(INV|CKINV)} $name] } {
    return inverter
  } elseif { [regexp {^TIE} $name] } {
    return tie
  }
  return logic
}

# ============================================================================
# Plan
# ============================================================================

# Lane buses per near slice: fields, pins where the lane enters and leaves the
# near slice, and bits per lane. The acknowledge lanes start at the mirror's
# fwd_ack and pass the near slice from far_ack to pass_ack.
set lane_buses {
  {ingress beat}  {wr_valid wr_first wr_buf wr_data}  thru_  fwd_   22
  dispatch        {dsp_valid dsp_buf dsp_tag}         thru_  fwd_   17
  confirmation    {ack_ok}                            thru_  fwd_   1
  acknowledge     {ack}                               far_   pass_  1
}
set lanes_per_slice 8

set egress_fields {out_valid out_soc out_src out_data}
set egress_outputs 8
set egress_bits    22

set north_fields {wr_valid wr_first wr_buf wr_data ack ack_ok
                  thru_wr_valid thru_wr_first thru_wr_buf thru_wr_data pass_ack thru_ack_ok}
set south_fields {dsp_valid dsp_buf dsp_tag out_valid out_soc out_src out_data
                  thru_dsp_valid thru_dsp_buf thru_dsp_tag}
set ingress_column_nets  41
set north_row_column_nets 61

# Control wires per row of the plan, and the far end of each bus. A shared
# bus reaches the same pin of all four slices, an own bus one slice each.
set control_rows {
  {sched}                       64
  {slot_start slot_index}       5
  {lock_limit rst_n scan_en}    10
  {lock_expired}                4
  {scan_in scan_out}            32
}
set control_ends {
  sched         {{^u_schedule\.}        shared}
  slot_start    {{^u_schedule\.}        shared}
  slot_index    {{^u_schedule\.}        shared}
  lock_limit    {{^u_ahb_regs\.}        shared}
  rst_n         {{^u_reset_tree\.}      shared}
  scan_en       {{^port scan_en$}       shared}
  lock_expired  {{^u_ahb_regs\.}        own}
  scan_in       {{^port scan_(in|en)}   own}
  scan_out      {{^port scan_out}       own}
}

# A lengthwise piece up to 1 um is taken as pin access, because a lane that
# meets a buffer reaches its pins on M2
set access_length [ord::microns_to_dbu 1.0]
# The margin covers the via enclosure at a slice pin
set landing_margin [ord::microns_to_dbu 0.3]
set top_layer M7
set cone_limit 256

# ============================================================================
# Slices and pins
# ============================================================================

set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sf_slice" } {
    lappend slices $inst
  }
}
set rows [dict create]
foreach slice $slices {
  dict lappend rows [[$slice getBBox] yMin] $slice
}
set row_list {}
foreach y [lsort -integer -decreasing [dict keys $rows]] {
  lappend row_list [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }} } \
    [dict get $rows $y]]
}
if { [llength $slices] != 4 || [llength $row_list] != 2
     || [llength [lindex $row_list 0]] != 2 || [llength [lindex $row_list 1]] != 2 } {
  puts "FAIL slices: [llength $slices] slice instances in [llength $row_list] rows, not two rows of two"
  exit 1
}
lassign $row_list north_row south_row
set slice_master [[lindex $slices 0] getMaster]

# Mate and side of each slice
set mate_of [dict create]
set east_of [dict create]
foreach row $row_list {
  lassign $row west east
  dict set mate_of $west $east
  dict set mate_of $east $west
  dict set east_of $west 0
  dict set east_of $east 1
}
set slice_boxes [dict create]
foreach slice $slices {
  dict set slice_boxes [$slice getName] [box_of [$slice getBBox]]
}

proc slice_of { row port } {
  lassign $row west east
  return [expr { $port < 8 ? $west : $east }]
}

# Port column in dbu, as the top's pin placement draws it
proc column_span { port } {
  lassign $::north_row west east
  set box [$west getBBox]
  if { $port < 8 } {
    set low [expr { [$box xMin] + $port * [$box getDX] / 8.0 }]
  } else {
    set box [$east getBBox]
    set low [expr { [$box xMax] - (16 - $port) * [$box getDX] / 8.0 }]
  }
  return [list $low [expr { $low + [$box getDX] / 8.0 }]]
}

set width [dict create]
set slice_pins {}
foreach bterm [$slice_block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  dict incr width [bus_of [$bterm getName]]
  lappend slice_pins [$bterm getName]
}

proc field_bits { field column } {
  set per_column [expr { [dict get $::width $field] / 8 }]
  set bits {}
  for { set b 0 } { $b < $per_column } { incr b } {
    lappend bits "$field\[[expr { $column * $per_column + $b }]\]"
  }
  return $bits
}

proc pin_net { slice pin } {
  set iterm [$slice findITerm $pin]
  if { $iterm == "NULL" } {
    return NULL
  }
  return [$iterm getNet]
}

# Every pin in a bus of the plan
set problems {}
set planned [dict create clk 1 mirror 1]
foreach {name fields enter leave bits} $lane_buses {
  foreach field $fields {
    foreach prefix {thru_ fwd_ far_ pass_} {
      dict set planned $prefix$field 1
    }
  }
}
foreach field $egress_fields {
  dict set planned fwd_$field 1
}
foreach field [concat $north_fields $south_fields] {
  dict set planned $field 1
}
foreach bus [dict keys $control_ends] {
  dict set planned $bus 1
}
foreach pin $slice_pins {
  if { ![dict exists $planned [bus_of $pin]] } {
    lappend problems "$pin is in no bus of the plan"
  }
}
set abstract_pins {}
foreach mterm [$slice_master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    lappend abstract_pins [$mterm getName]
  }
}
set differ {}
foreach pin $slice_pins {
  if { $pin ni $abstract_pins } {
    lappend differ "$pin missing"
  }
}
foreach pin $abstract_pins {
  if { $pin ni $slice_pins } {
    lappend differ "$pin added"
  }
}
if { [llength $differ] > 0 } {
  lappend problems "the top's abstract and the slice database differ in [llength $differ] pins,\
    first [join [lrange $differ 0 3] {, }]"
}
verdict "slice pins in the plan" "[llength $slice_pins] signal pins" $problems

# ============================================================================
# Netlist walks
# ============================================================================

# Names of the ends of a walk
proc end_label { iterm } {
  set inst [$iterm getInst]
  switch [kind $inst] {
    block {
      return [$inst getName]/[[$iterm getMTerm] getName]
    }
    tie {
      return "tie [[$inst getMaster] getName]"
    }
  }
  return [plain [$inst getName]]
}

# A walk returns its stations, the ends that match the expected pattern, the
# ends that do not, and the nets on the way. A register that does not match
# is a station, and the walk goes on through it. A register met at a scan pin
# ends a capture walk as a stray, because the bus would then join a chain.
proc walk_cone { direction net expected } {
  if { $direction == "launch" } {
    set port_types {INPUT INOUT}
    set pin_test isOutputSignal
  } else {
    set port_types {OUTPUT INOUT}
    set pin_test isInputSignal
  }
  set stations 0
  set ends {}
  set strays {}
  set nets {}
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    lappend nets $net
    if { [dict size $seen] > $::cone_limit } {
      lappend strays "more than $::cone_limit nets in the cone"
      break
    }
    set driven [expr { $direction == "capture" }]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] in $port_types } {
        set driven 1
        set label "port [$bterm getName]"
        if { [regexp $expected $label] } { lappend ends $label } else { lappend strays $label }
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm $pin_test] } {
        continue
      }
      set driven 1
      set inst [$iterm getInst]
      set label [end_label $iterm]
      set kind [kind $inst]
      set pin [[$iterm getMTerm] getName]
      if { [regexp $expected $label] } {
        lappend ends $label
        continue
      } elseif { $kind in {block tie} } {
        lappend strays $label
        continue
      } elseif { $kind == "register" } {
        if { $direction == "capture" && $pin != "D" } {
          lappend strays $label/$pin
          continue
        }
        incr stations
      }
      foreach other [$inst getITerms] {
        if { [$other getNet] == "NULL" } {
          continue
        }
        if { $direction == "capture" && [$other isOutputSignal] } {
          lappend queue [$other getNet]
        } elseif { $direction == "launch" && [$other isInputSignal]
                   && ($kind != "register" || [[$other getMTerm] getName] == "D") } {
          lappend queue [$other getNet]
        }
      }
    }
    if { !$driven } {
      lappend strays "[plain [$net getName]] has no driver"
    }
  }
  return [list $stations [lsort -unique $ends] [lsort -unique $strays] $nets]
}

# Nets of each bus
set net_class [dict create]
proc mark { nets class } {
  foreach net $nets {
    dict set ::net_class $net $class 1
  }
}

# Walk from a slice pin of the top, empty where the pin has no net
proc pin_walk { slice pin expected } {
  set iterm [$slice findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    return {}
  }
  set direction [expr { [$iterm isInputSignal] ? "launch" : "capture" }]
  return [walk_cone $direction [$iterm getNet] $expected]
}

# Judges one walk: the end must be reached, with no stray end and no station
proc judge { walk what target problems_name stations_name } {
  upvar $problems_name problems $stations_name stations
  if { $walk == {} } {
    lappend problems "$what has no net in sf_core"
    return 0
  }
  lassign $walk count ends strays
  incr stations $count
  if { [llength $ends] == 0 } {
    lappend problems "$what does not reach $target[expr { $strays == {} ? {} : ", only [lrange $strays 0 2]" }]"
    return 0
  }
  if { [llength $strays] > 0 } {
    lappend problems "$what also reaches [lrange $strays 0 2]"
  }
  if { $count > 0 } {
    lappend problems "$what behind [plural $count station]"
  }
  return 1
}

# ============================================================================
# Lanes between mirrored slices
# ============================================================================

# The part inside the slice, once for the master
set slice_lane [dict create]
foreach {name fields enter leave bits} $lane_buses {
  foreach field $fields {
    for { set index 0 } { $index < [dict get $width $field] } { incr index } {
      set input  "$enter$field\[$index\]"
      set output "$leave$field\[$index\]"
      set bterm [$slice_block findBTerm $input]
      if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
        dict set slice_lane $input [list 0 {} [list "no net on $input"] {}]
        continue
      }
      dict set slice_lane $input [walk_cone capture [$bterm getNet] "^port [string map {[ \\[ ] \\]} $output]\$"]
    }
  }
}

set lane_planned 0
foreach {name fields enter leave bits} $lane_buses {
  set problems {}
  set stations 0
  set complete 0
  set found_bits 0
  foreach slice $slices {
    set mate [dict get $mate_of $slice]
    for { set lane 0 } { $lane < $lanes_per_slice } { incr lane } {
      set lane_bits 0
      foreach field $fields {
        foreach near [field_bits $field $lane] far [field_bits $field [expr { 7 - $lane }]] {
          set index [string range $near [string length $field] end]
          set input "$enter$field$index"
          set output "$leave$field$index"

          # Inside the near slice
          set ok [judge [dict get $slice_lane $input] "sf_slice $input" $output problems stations]

          # Across the middle channel, from fwd_ to far_ of the other slice
          if { $enter == "far_" } {
            lassign [list $mate fwd_$far $slice far_$near] from from_pin to to_pin
          } else {
            lassign [list $slice fwd_$near $mate far_$far] from from_pin to to_pin
          }
          set target "[$to getName]/$to_pin"
          set walk [pin_walk $from $from_pin "^[string map {[ \\[ ] \\]} $target]\$"]
          mark [lindex $walk 3] lane
          if { [judge $walk [$from getName]/$from_pin $target problems stations] && $ok } {
            incr lane_bits
          }
        }
      }
      incr found_bits $lane_bits
      if { $lane_bits == $bits } {
        incr complete
      } else {
        lappend problems "[$slice getName] lane $lane has $lane_bits of $bits bits"
      }
    }
  }
  set planned_lanes [expr { [llength $slices] * $lanes_per_slice }]
  if { $complete != $planned_lanes } {
    lappend problems "$complete of $planned_lanes lanes complete"
  }
  incr lane_planned [expr { $lanes_per_slice * $bits }]
  verdict "lanes, $name" "$complete lanes of [plural $bits bit] (plan $planned_lanes of [plural $bits bit]),\
    [plural $stations station] (plan none)" $problems
}

# Feedthroughs of the slice: every input that reaches an output through
# buffers and inverters alone
set feedthroughs {}
foreach bterm [$slice_block getBTerms] {
  if { [$bterm getIoType] != "INPUT" || [$bterm getSigType] != "SIGNAL" || [$bterm getNet] == "NULL" } {
    continue
  }
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen $net] || [dict size $seen] > $cone_limit } {
      continue
    }
    dict set seen $net 1
    foreach other [$net getBTerms] {
      if { [$other getIoType] == "OUTPUT" } {
        lappend feedthroughs [list [$bterm getName] [$other getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [kind [$iterm getInst]] in {buffer inverter} } {
        set output [[$iterm getInst] getFirstOutput]
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set problems {}
set lane_pairs [dict create]
foreach {name fields enter leave bits} $lane_buses {
  foreach field $fields {
    for { set index 0 } { $index < [dict get $width $field] } { incr index } {
      dict set lane_pairs "$enter$field\[$index\] $leave$field\[$index\]" 1
    }
  }
}
foreach pair $feedthroughs {
  if { [dict exists $lane_pairs [join $pair]] } {
    dict unset lane_pairs [join $pair]
  } else {
    lappend problems "[lindex $pair 0] to [lindex $pair 1] is not a lane of the plan"
  }
}
foreach pair [dict keys $lane_pairs] {
  lappend problems "[lindex $pair 0] to [lindex $pair 1] is no feedthrough"
}
verdict "feedthroughs in sf_slice" "[llength $feedthroughs] bits (plan $lane_planned, the lanes only)" $problems

# ============================================================================
# Egress pieces in the top
# ============================================================================

# The pieces of local outputs 8 to 15 leave at the inner edge. Output j of
# the west slice of a row is port 8 + j, of the east slice port 7 - j.
set problems {}
set stations 0
set complete 0
foreach slice $slices {
  for { set output 0 } { $output < $egress_outputs } { incr output } {
    set port [expr { [dict get $east_of $slice] ? 7 - $output : 8 + $output }]
    set target "g_port\[$port\].u_egress_merge"
    set piece_bits 0
    foreach field $egress_fields {
      foreach pin [field_bits fwd_$field $output] {
        set walk [pin_walk $slice $pin "^[string map {[ \\[ ] \\] . \\.} $target]\\."]
        mark [lindex $walk 3] egress
        if { [judge $walk [$slice getName]/$pin $target problems stations] } {
          incr piece_bits
        }
      }
    }
    if { $piece_bits == $egress_bits } {
      incr complete
    } else {
      lappend problems "[$slice getName] output [expr { $output + 8 }] has $piece_bits of $egress_bits bits"
    }
  }
}
set planned_pieces [expr { [llength $slices] * $egress_outputs }]
verdict "egress pieces" "$complete pieces of [plural $egress_bits bit] to the egress merge (plan $planned_pieces\
  of [plural $egress_bits bit]), [plural $stations station] (plan none)" $problems

# ============================================================================
# Column buses
# ============================================================================

# One walk per pin of a column. Inputs shared by several pins count once,
# by the registers that launch them.
proc column_walks { slice fields port problems_name stations_name } {
  upvar $problems_name problems $stations_name stations
  set signals [dict create]
  set nets {}
  set column [expr { [dict get $::east_of $slice] ? 15 - $port : $port }]
  foreach field $fields {
    regsub {^(thru|pass|fwd)_} $field {} base
    switch -glob $base {
      wr_*    { set unit u_queue_ctrl }
      dsp_*   { set unit u_queue_ctrl }
      ack     { set unit u_ack_compare }
      ack_ok  { set unit u_ack_compare }
      out_*   { set unit u_egress_merge }
    }
    set target "g_port\[$port\].$unit"
    set expected "^[string map {[ \\[ ] \\] . \\.} $target]\\."
    if { [string match fwd_out_* $field] } {
      set bits [field_bits $field [expr { [dict get $::east_of $slice] ? 7 - $port : $port - 8 }]]
    } else {
      set bits [field_bits $field $column]
    }
    foreach pin $bits {
      set what "[$slice getName]/$pin"
      set walk [pin_walk $slice $pin $expected]
      lappend nets {*}[lindex $walk 3]
      if { [judge $walk $what $target problems stations] } {
        dict set signals [expr { [[$slice findITerm $pin] isInputSignal] ? [lindex $walk 1] : $what }] 1
      }
    }
  }
  return [list [dict size $signals] $nets]
}

set column_port [dict create]
set far_fields {fwd_out_valid fwd_out_soc fwd_out_src fwd_out_data}
set ingress_problems {}
set ingress_stations 0
set ingress_counts {}
set north_problems {}
set north_stations 0
set north_counts {}
set near_problems {}
set near_stations 0
set near_counts {}
for { set port 0 } { $port < 16 } { incr port } {
  set north [slice_of $north_row $port]
  set south [slice_of $south_row $port]

  # Ingress to the south row, over the north row
  lassign [column_walks $south $north_fields $port ingress_problems ingress_stations] count nets
  lappend ingress_counts $count
  if { $count != $ingress_column_nets } {
    lappend ingress_problems "port $port: $count nets (plan $ingress_column_nets)"
  }
  foreach net $nets {
    dict set column_port $net [list $port $north]
  }

  # Dispatch and egress of the north row, over the south row
  lassign [column_walks $north $south_fields $port north_problems north_stations] count nets
  lassign [column_walks [dict get $mate_of $north] $far_fields $port north_problems north_stations] \
    mate_count mate_nets
  incr count $mate_count
  lappend north_counts $count
  if { $count != $north_row_column_nets } {
    lappend north_problems "port $port: $count nets (plan $north_row_column_nets)"
  }
  foreach net [concat $nets $mate_nets] {
    dict set column_port $net [list $port $south]
  }

  # Buses that land from the band next to the row
  set count [lindex [column_walks $north $north_fields $port near_problems near_stations] 0]
  incr count [lindex [column_walks $south $south_fields $port near_problems near_stations] 0]
  incr count [lindex [column_walks [dict get $mate_of $south] $far_fields $port near_problems near_stations] 0]
  lappend near_counts $count
}
mark [dict keys $column_port] column

verdict "column buses to the south row" "[join [lsort -unique $ingress_counts] {, }] nets per column\
  (plan $ingress_column_nets), [plural $ingress_stations station] (plan none)" $ingress_problems
verdict "column buses to and from the north row" "[join [lsort -unique $north_counts] {, }] nets per column\
  (plan $north_row_column_nets), [plural $north_stations station] (plan none)" $north_problems
verdict "column buses from the band next to the row" "[join [lsort -unique $near_counts] {, }] nets per\
  column, [plural $near_stations station] (plan none)" $near_problems

# ============================================================================
# Control
# ============================================================================

set problems {}
set stations 0
set figures {}
set control_total 0
set control_planned 0
foreach {buses planned_wires} $control_rows {
  set wires 0
  foreach bus $buses {
    lassign [dict get $control_ends $bus] expected fanout
    set signals [dict create]
    foreach slice $slices {
      foreach pin [lsearch -all -inline -regexp $slice_pins "^${bus}(\\\[\\d+\\\])?\$"] {
        set walk [pin_walk $slice $pin $expected]
        mark [lindex $walk 3] control
        if { [judge $walk [$slice getName]/$pin $expected problems stations] } {
          dict lappend signals [lindex $walk 1] [list [$slice getName] $pin]
        }
      }
    }
    dict for {signal pins} $signals {
      set reached [lsort -unique [lmap pin $pins { lindex $pin 0 }]]
      set names [lsort -unique [lmap pin $pins { lindex $pin 1 }]]
      if { $fanout == "shared" && ([llength $reached] != [llength $slices] || [llength $names] != 1) } {
        lappend problems "$signal reaches [join [lmap pin $pins { join $pin / }] {, }], not one pin of every slice"
      } elseif { $fanout == "own" && [llength $pins] != 1 } {
        lappend problems "$signal reaches [join [lmap pin $pins { join $pin / }] {, }], not one slice"
      }
    }
    incr wires [dict size $signals]
  }
  if { $wires != $planned_wires } {
    lappend problems "[join $buses {, }]: $wires wires (plan $planned_wires)"
  }
  lappend figures "[join $buses /] $wires"
  incr control_total $wires
  incr control_planned $planned_wires
}

# The mirror input of every slice has a tie cell of its own, low in R0 and
# high in MY
foreach slice $slices {
  set net [pin_net $slice mirror]
  set tie [expr { [$slice getOrient] == "MY" ? "TIEHI" : "TIELO" }]
  set driver [expr { $net == "NULL" ? "NULL" : [$net getFirstOutput] }]
  if { $driver == "NULL" || ![string match $tie* [[[$driver getInst] getMaster] getName]] } {
    lappend problems "[$slice getName]/mirror is not driven by a $tie cell"
  } elseif { [llength [$net getITerms]] != 2 } {
    lappend problems "[$slice getName]/mirror shares its tie cell"
  } else {
    mark [list $net] control
  }
}
verdict "control" "[join $figures {, }] wires, $control_total in all (plan $control_planned),\
  [plural $stations station] (plan none), mirror tied at each slice" $problems

# ============================================================================
# Layers
# ============================================================================

proc wire_shapes { net } {
  set shapes {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]/[[$via getTopLayer] getName]
        set via 1
      } else {
        set layer [[$shape getTechLayer] getName]
        set via 0
      }
      lappend shapes [list $layer $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Lanes inside the slice: the lengthwise wire, beyond pin access, on M4 and M6
set lane_layers {M4 M6}
set slice_routed 0
foreach net [$slice_block getNets] {
  if { [$net getWire] != "NULL" } {
    set slice_routed 1
    break
  }
}
set problems {}
if { !$slice_routed } {
  lappend problems "sf_slice holds no detailed wires, so the layers of its lanes cannot be judged"
}
set figures {}
foreach {name fields enter leave bits} $lane_buses {
  set total 0
  set planned_length 0
  foreach field $fields {
    for { set index 0 } { $index < [dict get $width $field] } { incr index } {
      set input "$enter$field\[$index\]"
      set longest {0 -}
      set other 0
      foreach net [lindex [dict get $slice_lane $input] 3] {
        if { $slice_routed && [$net getWire] == "NULL" } {
          lappend problems "$input: [$net getName] has no detailed wires"
        }
        foreach shape [wire_shapes $net] {
          lassign $shape layer via x0 y0 x1 y1
          if { $via || $x1 - $x0 <= $y1 - $y0 } {
            continue
          }
          set length [expr { $x1 - $x0 }]
          incr total $length
          if { $layer in $lane_layers } {
            incr planned_length $length
          } elseif { $length > $access_length } {
            incr other $length
            if { $length > [lindex $longest 0] } {
              set longest [list $length $layer]
            }
          }
        }
      }
      if { $other > 0 } {
        lappend problems "$input to $leave$field\[$index\] runs [um $other] um lengthwise off M4 and M6,\
          [um [lindex $longest 0]] um of it in one piece on [lindex $longest 1]"
      }
    }
  }
  if { $total == 0 } {
    lappend problems "no lengthwise wire found on the $name lanes"
  }
  set share [expr { $total > 0 ? 100.0 * $planned_length / $total : 0.0 }]
  lappend figures "$name [format %.1f $share] % of [format %.2f [expr { $total / 1.0e6 }]] mm"
}
verdict "layers of the lanes in sf_slice" "lengthwise on M4 and M6: [join $figures {, }]" $problems

# Top wires. Over a slice only M7 may run, except where a wire lands on a pin
# of its own net. Each net is reported under the first of its buses.
set order {lane column egress control other}
set judged [dict create]
set unwired [dict create]
foreach class $order {
  dict set judged $class 0
  dict set unwired $class 0
}

# First fault of each net and bus, and the number of faulty shapes
set flagged [dict create]
set flag_count [dict create]
proc flag { class net text } {
  set key [list $class [plain [$net getName]]]
  if { ![dict exists $::flagged $key] } {
    dict set ::flagged $key $text
  }
  dict incr ::flag_count $key
}

set top_nets 0
set top_wired 0
set top_guided 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  set terms [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  if { $terms < 2 } {
    continue
  }
  incr top_nets
  if { [llength [$net getGuides]] > 0 } {
    incr top_guided
  }
  set classes {}
  foreach class $order {
    if { [dict exists $net_class $net $class] } {
      lappend classes $class
    }
  }
  if { $classes == {} } {
    set classes other
  }
  set primary [lindex $classes 0]
  foreach class $classes {
    dict incr judged $class
  }
  if { [$net getWire] == "NULL" } {
    foreach class $classes {
      dict incr unwired $class
    }
    continue
  }
  incr top_wired

  set landings {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend landings [bloat [box_of [$iterm getBBox]] $landing_margin]
    }
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer via x0 y0 x1 y1
    set box [lrange $shape 2 5]
    set at "[um $x0],[um $y0]"
    set over {}
    dict for {name outline} $slice_boxes {
      if { [overlaps $box $outline] } {
        lappend over $name
      }
    }
    foreach landing $landings {
      if { [overlaps $box $landing] } {
        set over {}
      }
    }
    if { $over != {} && $layer != $top_layer } {
      flag $primary $net "on $layer over [join $over {, }] at $at"
    }
    if { "lane" in $classes && $layer ni {M4 M5 M6 M4/M5 M5/M6} } {
      flag lane $net "on $layer at $at"
    }
    if { "egress" in $classes && !$via && $over == {} && $x1 - $x0 > max($y1 - $y0, $access_length)
         && $layer ni {M2 M3 M4 M5 M6} } {
      flag egress $net "lengthwise on $layer at $at"
    }
    if { "column" in $classes && $layer == $top_layer } {
      lassign [dict get $column_port $net] port crossed
      lassign [column_span $port] low high
      if { [overlaps $box [dict get $slice_boxes [$crossed getName]]] && ($x0 < $low || $x1 > $high) } {
        flag column $net "on $top_layer over [$crossed getName] outside column $port at $at"
      }
    }
  }
}
puts "INFO sf_core: $top_wired of $top_nets nets with detailed wires, $top_guided with global route guides"

set items {
  lane     {layers of the lanes in the middle channel}   {M4 and M6, jogs on M5}
  column   {layers of the column buses}                  {M7 over the other row, inside the column}
  egress   {layers of the egress pieces}                 {M2 to M6, then M7 over a slice}
  control  {layers of the control buses}                 {bands and channels, M7 over a slice}
  other    {layers of the other top nets}                {M7 only over a slice}
}
foreach {class item rule} $items {
  set problems {}
  set nets [dict get $judged $class]
  set missing [dict get $unwired $class]
  if { $nets == 0 } {
    lappend problems "no net of these buses found"
  } elseif { $missing > 0 } {
    if { $top_wired == 0 } {
      set state [expr { $top_guided > 0 ? "global route only" : "no route" }]
      lappend problems "sf_core holds no detailed wires ($state), so the layers of $nets nets cannot be judged"
    } else {
      lappend problems "$missing of $nets nets have no detailed wires, so their layers cannot be judged"
    }
  }
  dict for {key text} $flagged {
    lassign $key flagged_class name
    if { $flagged_class == $class } {
      set count [dict get $flag_count $key]
      lappend problems "$name $text[expr { $count > 1 ? ", $count shapes in all" : "" }]"
    }
  }
  verdict $item "$rule, [expr { $nets - $missing }] of $nets nets routed" $problems
}

puts "check_bus_plan: $::passed passed, $::failed failed"
if { $::failed > 0 } {
  exit 1
}
