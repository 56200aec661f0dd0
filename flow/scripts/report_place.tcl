# ============================================================================
# report_place.tcl  Timing, area and congestion of a placed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
set report $::env(REPORT_FILE)
set block [ord::get_db_block]

# Liberty time unit is ps
proc write_slack { out stage } {
  foreach {name command limit} {wns_ns worst_slack_cmd max tns_ns total_negative_slack_cmd max} {
    set value [expr { [sta::time_sta_ui [sta::$command $limit]] / 1000.0 }]
    puts $out "${stage}_$name [format %.3f $value]"
  }
}

# Slow corner setup at placement
estimate_parasitics -placement
set out [open $report w]
write_slack $out place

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

# Global route for congestion
# Timing is reported again from the routed wires. The stock layer adjustment
# of the platform is kept, so the figures compare with the later flow.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT_CONGESTION)
estimate_parasitics -global_routing

set congested [dict create Horizontal 0 Vertical 0]
set congestion [open $::env(REPORT_CONGESTION)]
foreach line [split [read $congestion] "\n"] {
  if { [regexp {violation type: (\w+) congestion} $line -> direction] } {
    dict incr congested $direction
  }
}
close $congestion

set out [open $report a]
write_slack $out route
puts $out "route_congested_horizontal [dict get $congested Horizontal]"
puts $out "route_congested_vertical [dict get $congested Vertical]"
close $out

# Worst paths with routed wires
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout slew} -digits 3 >> $report
