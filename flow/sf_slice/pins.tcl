# ============================================================================
# pins.tcl  Slice pins in port columns and control edge
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/pin_util.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]
set west   [ord::dbu_to_microns [$die xMin]]
set east   [ord::dbu_to_microns [$die xMax]]
set south  [ord::dbu_to_microns [$die yMin]]
set north  [ord::dbu_to_microns [$die yMax]]
set columns 16
set column_width [expr { ($east - $west) / $columns }]

# Clock at the middle of the north edge
set middle [expr { ($west + $east) / 2 }]
set clock_track [lindex [free_tracks $block M5 [expr { $middle - 0.4 }] [expr { $middle + 0.4 }]] 0]
place_pin -pin_name clk -layer M5 -location [list $clock_track $north] -force_to_die_boundary

# Input p on the north edge of column p
set north_buses {wr_valid wr_first wr_buf wr_data dsp_valid dsp_buf dsp_tag ack ack_ok}
for { set p 0 } { $p < $columns } { incr p } {
  set pins {}
  foreach bus $north_buses {
    lappend pins {*}[column_bits $block $bus $p $columns]
  }
  set low  [expr { $west + $p * $column_width + 0.5 }]
  set high [expr { $west + ($p + 1) * $column_width - 0.5 }]
  spread_pins $block $pins M5 north $low $high
}

# Output o on the south edge of column o
set south_buses {out_valid out_soc out_src out_data}
for { set o 0 } { $o < $columns } { incr o } {
  set pins {}
  foreach bus $south_buses {
    lappend pins {*}[column_bits $block $bus $o $columns]
  }
  set low  [expr { $west + $o * $column_width + 0.5 }]
  set high [expr { $west + ($o + 1) * $column_width - 0.5 }]
  spread_pins $block $pins M5 south $low $high
}

# Control on the west edge, north to south
set west_buses {rst_n slot_start slot_index sched lock_limit lock_expired scan_en scan_in scan_out}
set pins {}
foreach bus $west_buses {
  lappend pins {*}[port_bits $block $bus]
}
set placed [concat clk $pins]
foreach bus [concat $north_buses $south_buses] {
  lappend placed {*}[port_bits $block $bus]
}
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed [$bterm getName]] < 0 && [$bterm getSigType] == "SIGNAL" } {
    utl::error FLW 934 "Port [$bterm getName] has no place in the slice floorplan."
  }
}
spread_pins $block [lreverse $pins] M4 west [expr { $south + 0.5 }] [expr { $north - 0.5 }]
