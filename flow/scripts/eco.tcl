# ============================================================================
# eco.tcl  Timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# Extracted parasitics of eco_extract.tcl
# The platform has one extraction rule set, the one that sign-off reads, so
# both corners take the same parasitics.
read_spef $::env(RESULTS_DIR)/5_4_eco.spef

# Port budgets against the routed tree
# The flow's SDC names the register of mean clock arrival that the tree
# gave when it was built, from placement estimates. Sign-off chooses it
# again on the extracted layout. In run 24j they differed by 47 ps at an
# input port, and the ECO read +0.2 ps where sign-off read -21.9 ps. The
# committed SDC is therefore read again once the parasitics are in.
set ::clock_tree_built 1
read_sdc $::env(SF_FLOW_SDC)
set_propagated_clock [all_clocks]

# Cells and connections before the repair
# Filler makes way for the new cells and is placed again after them.
remove_fillers
proc cell_state { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr { $net == "NULL" ? "" : [$net getName] }]
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Repair
# Nets that the repair changes are routed again from the incremental global
# route; the others keep their extracted parasitics.
global_route -start_incremental
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Setup is repaired without new buffers: rebuffering stopped on a tree that
# it could not build from the routes of a routed database (RSZ-0074).
# Slew, capacitance and fan-out first, with the margins of the flow's own
# repair: on routed wires 116 pins exceeded the slew limit at SS (run 24j).
repair_design -slew_margin 10 -cap_margin 10

# Clock leaves
# The tree builder sizes a leaf buffer for its fan-out, and a few leaves
# whose registers stand apart reached 74 ps of clock slew at TT once routed,
# against 60 ps (run 24j). The driver of each leaf whose slowest sink exceeds
# the threshold at the slow corner is replaced by the next larger buffer.
set clock_slew_ps $::env(SF_ECO_CLOCK_SLEW)
set resized 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set worst 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if { $pin == "" } {
      continue
    }
    set slew [get_property $pin slew_max]
    set worst [expr { max($worst, $slew) }]
  }
  if { $worst <= $clock_slew_ps } {
    continue
  }
  set master [[$inst getMaster] getName]
  set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  if { ![dict exists $sizes $master] } {
    utl::warn FLW 964 "Clock buffer [$inst getName] is a $master, which this\
      stage does not resize ([format %.1f $worst] ps)."
    continue
  }
  set next [dict get $sizes $master]
  if { $next == $master } {
    utl::warn FLW 961 "Clock buffer [$inst getName] ($master) drives\
      [format %.1f $worst] ps and is the largest."
    continue
  }
  replace_cell [get_cells [$inst getName]] $next
  incr resized
  utl::info FLW 962 "Clock buffer [$inst getName]: [format %.1f $worst] ps,\
    $master to $next."
}
utl::info FLW 963 "$resized clock buffers resized."

# Setup keeps a small margin for the difference between the two extractions
# of this stage and sign-off's; hold keeps the flow's.
repair_timing_helper -setup -sequence "sizeup,swap,vt_swap" -skip_gate_cloning \
  -setup_margin $::env(SF_ECO_SETUP_MARGIN)
repair_timing_helper -hold

# Only new and resized cells move: every other placed cell is locked while
# the legalizer runs, and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before $name]
       && [lindex [dict get $before $name] 1] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the nets whose pins changed
# The router keeps a wire whose pin has moved or left the net, so the wires of
# every net on a new, moved, resized, rewired or removed cell are removed and
# routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if { [dict exists $before $name] } {
    set old [dict get $before $name]
    dict unset before $name
    if { $old == $now } {
      continue
    }
    foreach net_name [lindex $old 2] {
      dict set touched $net_name 1
    }
  }
  incr changed
  foreach net_name [lindex $now 2] {
    dict set touched $net_name 1
  }
}
dict for {name old} $before {
  incr changed
  foreach net_name [lindex $old 2] {
    dict set touched $net_name 1
  }
}
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if { $net_name == "" || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 960 "ECO changed $changed cells, $rerouted nets with them."

# Every other wire in the first round
# With only the changed nets unrouted, the first round's router stopped in
# its third iteration with DRT-1231, a scan input without an access point, on
# a net that the ECO had not touched (run 26). That round therefore removes
# the remaining signal wires too and routes them again from the guides. The
# clock nets keep their wires, because routed again among the signals a
# leaf's input wire took 131 ps and two scan-out registers came 71 ps after
# the mean (run 26). The new wires move slack by some 30 ps, so a second
# round repairs what they left and routes only the nets that it changes.
if { $::env(SF_ECO_ROUND) == 1 } {
  set unrouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" || [$net getSigType] == "CLOCK" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  utl::info FLW 965 "$unrouted more nets routed again."
}

# Nets of the route's last markers
# Run 29's top route ended with a wire 91 nm inside a slice's M6 obstruction
# at its inner edge, which the router's last iterations did not move. Every
# signal net that a marker of the route names is routed again.
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set marked 0
foreach name [lsort -unique [regexp -all -inline {net:\S+} [read $report]]] {
  set net [$block findNet [string range $name 4 end]]
  if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr marked
  }
}
close $report
utl::info FLW 968 "$marked nets of the route's markers routed again."

global_route -end_incremental -allow_congestion
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

# A pin without access points
# The router can stop with DRT-1231 on a pin whose access points are taken by
# wires that the ECO kept (run 26, a scan input and a scan enable of flops
# that the ECO had not touched). Started again in the same session it kept
# the markers of the stopped run and repeated them for 64 iterations. The
# pin is therefore written to a list and the stage stops, and make runs the
# round again, which repeats the same repair and also removes the signal
# wires of every net with a pin within 2 um of each listed pin. The router
# names the pin as the database does, with its brackets escaped.
proc unroute_around { block pin_name } {
  set iterm [$block findITerm $pin_name]
  if { $iterm == "NULL" } {
    utl::error FLW 967 "Listed pin $pin_name is not in the design."
  }
  set box [[$iterm getInst] getBBox]
  set margin [ord::microns_to_dbu 2.0]
  set x_low  [expr { [$box xMin] - $margin }]
  set y_low  [expr { [$box yMin] - $margin }]
  set x_high [expr { [$box xMax] + $margin }]
  set y_high [expr { [$box yMax] + $margin }]
  set count 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" || [$net getSigType] == "CLOCK" } {
      continue
    }
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      if { $found && $x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high } {
        odb::dbWire_destroy [$net getWire]
        incr count
        break
      }
    }
  }
  return $count
}

set blocked_pins $::env(RESULTS_DIR)/5_4_eco_blocked_pins_$::env(SF_ECO_ROUND).txt
if { [file exists $blocked_pins] } {
  set file [open $blocked_pins]
  foreach pin_name [split [string trim [read $file]] "\n"] {
    utl::info FLW 966 "[unroute_around $block $pin_name] nets around $pin_name routed again."
  }
  close $file
}

utl::teeStringBegin
set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
                      -verbose 1 {*}$route_args } message]
set messages [utl::teeStringEnd]
if { $failed } {
  if { [regexp {Pin (\S+) does not have access point} $messages -> pin_name] } {
    set file [open $blocked_pins a]
    puts $file $pin_name
    close $file
  }
  error $message
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Timing after the ECO, on parasitics extracted after the database is written
# The extraction is written and read back as sign-off reads it. Kept in the
# session it read 26.6 ps of setup slack where the same layout read -25.1 ps
# from the written file (run 26).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
