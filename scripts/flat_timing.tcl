# ============================================================================
# flat_timing.tcl  Setup and hold of both levels timed flat
# ============================================================================

source [file join [file dirname [info script]] flat_session.tcl]

# Pins of the four slices, the clock aside
set boundary {}
foreach slice $slices {
  foreach pin [get_pins -of_objects [get_cells $slice]] {
    if { [$pin port_name] ne "clk" } {
      lappend boundary $pin
    }
  }
}

# ============================================================================
# Reports
# ============================================================================

set paths {-group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
report_checks -path_delay max {*}$paths > $out/setup.rpt
report_checks -path_delay min {*}$paths > $out/hold.rpt

# Paths across the slice pins with both clock paths written out
report_checks -path_delay max -through $boundary -format full_clock_expanded {*}$paths \
  > $out/boundary_setup.rpt
report_checks -path_delay min -through $boundary -format full_clock_expanded {*}$paths \
  > $out/boundary_hold.rpt

# ============================================================================
# Figures
# ============================================================================

set line [format "%-6s %-6s" $mode $corner]
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 1]
  if { ![string is double -strict $worst] || abs($worst) > 1e20 || [llength $crossing] == 0 } {
    verdict "$check $mode $corner" 0 "no constrained path"
    append line [format "  %9s %12s %9s %9s" - - - -]
    continue
  }
  set crossing [sta::time_sta_ui [[lindex $crossing 0] slack]]
  verdict "$check $mode $corner" [expr { $worst >= 0 }] [format \
    "WNS %.1f ps, TNS %.1f ps, %d violating endpoints, worst across a slice pin %.1f ps" \
    $worst $total $count $crossing]
  append line [format "  %9.1f %12.1f %9d %9.1f" $worst $total $count $crossing]
}

# Worst slack into and out of each slice, for the bad-input case that delays
# one slice's clock: paths into that slice lose hold slack, paths out of it
# gain it. These lines judge nothing.
# A path counts only where a register of the slice captures or launches it.
# The lanes that pass through a slice to its mate or the top keep their slack
# when its clock moves, and would otherwise hide the shift.
set registers [all_registers]
foreach slice $slices {
  set own {}
  foreach cell $registers {
    if { [string first "$slice/" [get_full_name $cell]] == 0 } {
      lappend own $cell
    }
  }
  foreach {direction sense ends} {input into -to output "out of" -from} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $slice]] {
      if { [$pin port_name] ne "clk" && [get_property $pin direction] eq $direction } {
        lappend pins $pin
      }
    }
    foreach {check side} {setup max hold min} {
      set path [find_timing_paths -path_delay $side -through $pins $ends $own -group_path_count 1]
      if { [llength $path] == 0 } {
        puts "INFO $check $sense $slice: no path"
      } else {
        puts [format "INFO %s %s %s: %.1f ps" $check $sense $slice \
          [sta::time_sta_ui [[lindex $path 0] slack]]]
      }
    }
  }
}

if { $failures > 0 } {
  append line "  FAIL"
} else {
  append line "  PASS"
}
set summary [open $out/summary.line w]
puts $summary $line
close $summary

exit [expr { $failures > 0 }]
