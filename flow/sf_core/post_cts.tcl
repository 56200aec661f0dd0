# ============================================================================
# post_cts.tcl  Top SRAMs and clock gates onto the register tree
# ============================================================================

# SRAMs and clock gates
# Each joins the register leaf whose buffer lies nearest its clock pin, so it
# is clocked like the registers around it. A leaf of the slices' macro tree
# would clock it too early. Every gate gets the x4 cell, because no tree is
# built below it. A gate on the leaf buffer's input net stood in for the leaf
# buffer, but the 856 gates of the bands then hung on 90 nets of the level
# above, a median 67 um from their drivers, and came 200 ps late at FF (run
# 24u). A gate now takes the leaf's output, one gate delay after the leaf's
# registers.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_leaf_* [$inst getName]] } {
    continue
  }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    set load_master [[[$load getInst] getMaster] getName]
    if { [string match *DFF* $load_master] || [string match SDF* $load_master] } {
      lappend leaves $inst
      break
    }
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 933 "The clock tree has no register leaves."
}
# Large clock gates split
# A gate stands in for a leaf buffer of the register tree. The schedule
# table's gate drove 64 registers and the AHB gates 32 to 40, and the routed
# top read 1.249 ns of clock slew behind them (run 16). A gate with more
# registers than SF_GATE_MAX_SINKS, or whose registers span more than
# SF_GATE_MAX_SPAN (half perimeter), is cloned: each clone has the gate's
# enables and clocks one group of nearby registers, found by halving the
# group along its longer side. In run 29 a dispatch gate's 8 registers
# spanned 86 um, from the south band to the row channel, and read 158.6 ps
# of clock slew at TT against 60 ps.
proc split_sinks { sinks max max_span } {
  set keyed {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend keyed [list $x $y $sink]
  }
  set xs [lsort -integer [lmap entry $keyed { lindex $entry 0 }]]
  set ys [lsort -integer [lmap entry $keyed { lindex $entry 1 }]]
  set span [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]
  if { [llength $sinks] <= $max && ($span <= $max_span || [llength $sinks] == 1) } {
    return [list $sinks]
  }
  set index [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set keyed [lsort -integer -index $index $keyed]
  set half [expr { [llength $keyed] / 2 }]
  set low  [lmap entry [lrange $keyed 0 [expr { $half - 1 }]] { lindex $entry 2 }]
  set high [lmap entry [lrange $keyed $half end] { lindex $entry 2 }]
  return [concat [split_sinks $low $max $max_span] [split_sinks $high $max $max_span]]
}

proc place_at_middle { inst sinks } {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  $inst setLocation [expr { $sum_x / [llength $sinks] }] [expr { $sum_y / [llength $sinks] }]
  $inst setPlacementStatus PLACED
}

set max_sinks $::env(SF_GATE_MAX_SINKS)
set max_span [ord::microns_to_dbu $::env(SF_GATE_MAX_SPAN)]
set clones {}
foreach entry $::hung_clock_pins {
  set inst [[lindex $entry 0] getInst]
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  set groups [split_sinks $sinks $max_sinks $max_span]
  if { [llength $groups] == 1 } {
    continue
  }
  place_at_middle $inst [lindex $groups 0]
  set number 0
  foreach group [lrange $groups 1 end] {
    incr number
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$number"]
    set net [odb::dbNet_create $block "[$gated getName]_split$number"]
    $net setSigType CLOCK
    foreach name {ENA SE} {
      [$clone findITerm $name] connect [[$inst findITerm $name] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    place_at_middle $clone $group
    lappend clones [list [$clone findITerm CLK] clk]
  }
  utl::info FLW 936 "[$inst getName] split into [llength $groups] gates for [llength $sinks] registers."
}
set ::hung_clock_pins [concat $::hung_clock_pins $clones]
global_connect

set stronger [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach entry $::hung_clock_pins {
  lassign $entry pin old_net
  if { $old_net != "clk" } {
    utl::error FLW 935 "[[$pin getInst] getName] was clocked from $old_net, not the root clock."
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  set inst [$pin getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster $stronger
  }
  set net [[$best findITerm Y] getNet]
  $pin connect $net
  utl::info FLW 934 "[$inst getName] clocked from [$net getName],\
    [format %.1f [ord::dbu_to_microns $best_distance]] um away."
}

# Branch delays
source $::env(PROJECT_ROOT)/flow/sf_core/balance_cts.tcl
set_propagated_clock [all_clocks]
balance_clock

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SF_FLOW_SDC)

# Scan enable
# The functional constraints hold scan_en at 0, and repair leaves a constant
# net alone, so its 8,000 loads would stay on one wire. The case is lifted
# while the net is buffered for slew, capacitance and fan-out. The fan-out
# limit makes that a tree; without one the net was buffered in long chains.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# Long nets
# A slice's far egress pieces leave it at the middle channel and reach the
# egress merge in the south band over up to 183 um of wire, driven only by
# the slice's output. Placement estimates put their D pins at the slew limit,
# so no repair buffered them; routed, they read up to 729 ps of slew at SS
# (run 29, 588 pins over the limit of 320 ps), and the slow edge raised the
# flops' hold time, so that 531 of them missed hold after the tree (run 30).
# Every net longer than SF_MAX_WIRE_LENGTH is buffered along its wire.
if { [env_var_exists_and_non_empty SF_MAX_WIRE_LENGTH] } {
  estimate_parasitics -placement
  repair_design -max_wire_length $::env(SF_MAX_WIRE_LENGTH) -verbose
}

# Timing repair skipped by the stock step
# The top's registers spread over about 200 ps after the tree, and hold repair
# reached the resizer's buffer limit (RSZ-0060) in the second pass, with
# 11,746 hold buffers and -453 ps left. Those buffers raised the global
# route's demand by half and its overflow from 6,501 to 50,590. Hold is
# therefore left to a balanced tree (SF_CTS_HOLD_REPAIR = 0 repairs setup
# only); where hold repair runs and reaches the limit, the buffers it
# inserted stay, the stop is reported, and the flow goes on.
# The limit is SF_HOLD_MAX_BUFFER_PERCENT of the instances where it is set
# (the resizer's own is 20 %): in run 30 the shift pass stopped at the stock
# limit, and shift hold is judged at sign-off like func hold.
proc repair_within_limit { args } {
  if { [env_var_exists_and_non_empty SF_HOLD_MAX_BUFFER_PERCENT] } {
    lappend args -max_buffer_percent $::env(SF_HOLD_MAX_BUFFER_PERCENT)
  }
  if { [catch { repair_timing_helper {*}$args } message] } {
    if { ![string match *RSZ-0060* $message] } {
      error $message
    }
    utl::warn FLW 938 "Repair stopped at the buffer limit: $message"
    return 0
  }
  return 1
}
estimate_parasitics -placement
set hold_repair [expr { ![info exists ::env(SF_CTS_HOLD_REPAIR)] || $::env(SF_CTS_HOLD_REPAIR) }]
if { $hold_repair } {
  set within_limit [repair_within_limit]
} else {
  set within_limit 0
  repair_within_limit -setup
  utl::warn FLW 939 "Hold is not repaired after the tree (SF_CTS_HOLD_REPAIR = 0)."
}
detailed_placement

# Hold in shift mode
# The case of scan_en decides which checks of the scan inputs apply, so hold
# is repaired once more with scan_en at 1. Where the first repair reached the
# buffer limit, or did not run, this is skipped.
if { $within_limit } {
  set_case_analysis 1 [get_ports scan_en]
  estimate_parasitics -placement
  repair_within_limit -hold
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
}
check_placement -verbose
