# ============================================================================
# report_clock_arrivals.tcl  Clock arrival at the top's registers, by group
# ============================================================================

# Reads ARRIVAL_DB with the functional constraints, estimates placement
# parasitics and prints the slow-corner clock arrival at every scan flop,
# grouped by what drives its clock pin: a clock gate or a tree buffer. The
# dispatch registers (dsp_*) behind their gates are shown apart.
source $::env(SCRIPTS_DIR)/load.tcl
# load_design reads from the results folder, so the database is named from
# there
set up [lrepeat [llength [file split [file normalize $::env(RESULTS_DIR)]]] ..]
load_design [file join {*}$up [string trimleft [file normalize $::env(ARRIVAL_DB)] /]] 4_cts.sdc
source $::env(PROJECT_ROOT)/flow/scripts/parasitics.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

set groups [dict create]
set missing 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name==CLK"]
  set time [get_property $pin arrival_max_rise]
  if { $time == "" || $time == "INF" || $time == "-INF" } {
    incr missing
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  set group ungated
  if { $driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
    set group gated
    if { [string match *dsp_* [$inst getName]] } {
      set group dispatch
    }
  }
  dict lappend groups $group $time
}
if { $missing > 0 } {
  utl::error FLW 971 "$missing scan flops have no clock arrival."
}
puts [format "%-10s %7s %8s %8s %8s" Registers Count Min Mean Max]
foreach group {ungated gated dispatch} {
  if { ![dict exists $groups $group] } {
    utl::error FLW 972 "No $group registers found."
  }
  set times [lsort -real [dict get $groups $group]]
  set sum 0.0
  foreach time $times {
    set sum [expr { $sum + $time }]
  }
  puts [format "%-10s %7d %8.1f %8.1f %8.1f" $group [llength $times] \
    [lindex $times 0] [expr { $sum / [llength $times] }] [lindex $times end]]
}
