# ============================================================================
# slice_scan_in_ungated.tcl  Slice scan input moved onto its port
# ============================================================================

# Runs the slice scan_in check of the top's placement step on a placed top,
# once as it is and once with u_slice0/scan_in[0] moved onto the net of port
# scan_in[5]. The first must pass and the second must stop with FLW-0987.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set source [open $::env(CHECK_SCRIPT)]
set text [read $source]
close $source
set start [string first "# Scan inputs of the slices" $text]
set end [string first "global_connect" $text $start]
if { $start < 0 || $end < 0 } {
  utl::error FLW 990 "The slice scan_in check was not found in $::env(CHECK_SCRIPT)."
}
set check [string range $text $start [expr { $end - 1 }]]

puts "undamaged:"
eval $check

set pin [[$block findInst u_slice0] findITerm {scan_in[0]}]
set port_net [[$block findBTerm {scan_in[5]}] getNet]
$pin disconnect
$pin connect $port_net
puts "damaged: u_slice0/scan_in\[0\] on [$port_net getName]"
eval $check
