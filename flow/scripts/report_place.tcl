# ============================================================================
# report_place.tcl  Timing, area and congestion of a placed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
estimate_parasitics -placement
set report $::env(REPORT_FILE)
set block [ord::get_db_block]

# Slow corner setup
set out [open $report w]
# Liberty time unit is ps
foreach {name command limit} {wns_ns worst_slack_cmd max tns_ns total_negative_slack_cmd max
                              hold_ns worst_slack_cmd min} {
  puts $out "$name [format %.3f [expr { [sta::time_sta_ui [sta::$command $limit]] / 1000.0 }]]"
}

# Area and flavours
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}
puts $out "cells $cells"
puts $out "cell_area_um2 [format %.0f $cell_area]"
puts $out "slvt_share [format %.3f [expr { double($slvt) / $cells }]]"
close $out

# Worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout slew} -digits 3 >> $report

# Global route for congestion
if { [info exists ::env(REPORT_ROUTE)] && $::env(REPORT_ROUTE) } {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_report_file $report.congestion.rpt
}
