# ============================================================================
# post_cts.tcl  Top SRAMs and clock gates onto the register tree
# ============================================================================

# SRAMs and clock gates
# Each joins the register leaf whose buffer lies nearest its clock pin, so it
# is clocked like the registers around it. A leaf of the slices' macro tree
# would clock it too early. A clock gate takes the leaf buffer's input instead
# of its output, so that the gate stands in for the leaf buffer and its
# registers are clocked with the others. Every gate gets the x4 cell, because
# no tree is built below it.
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
    set net [[$best findITerm A] getNet]
    $inst swapMaster $stronger
  } else {
    set net [[$best findITerm Y] getNet]
  }
  $pin connect $net
  utl::info FLW 934 "[$inst getName] clocked from [$net getName],\
    [format %.1f [ord::dbu_to_microns $best_distance]] um away."
}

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

# Timing repair skipped by the stock step
# The top's registers spread over about 200 ps after the tree, and hold repair
# reached the resizer's buffer limit (RSZ-0060) in the second pass, with
# 11,746 hold buffers and -453 ps left. Those buffers raised the global
# route's demand by half and its overflow from 6,501 to 50,590. Hold is
# therefore left to a balanced tree (SF_CTS_HOLD_REPAIR = 0 repairs setup
# only); where hold repair runs and reaches the limit, the buffers it
# inserted stay, the stop is reported, and the flow goes on.
proc repair_within_limit { args } {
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
