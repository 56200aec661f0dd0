# ============================================================================
# pins.tcl  Top pins in bank order and plane control west
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/pin_util.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]
set south [ord::dbu_to_microns [$die yMin]]
set north [ord::dbu_to_microns [$die yMax]]
set columns 16

# Port columns follow the slice columns below them
set slice [$block findInst u_slice0]
set column_west  [ord::dbu_to_microns [[$slice getBBox] xMin]]
set column_width [expr { [ord::dbu_to_microns [[$slice getBBox] getDX]] / $columns }]

# Ingress port p on the north edge of column p
set north_buses {ing_valid ing_soc ing_tag ing_data ing_credit ing_ready}
for { set p 0 } { $p < $columns } { incr p } {
  set pins {}
  foreach bus $north_buses {
    lappend pins {*}[column_bits $block $bus $p $columns]
  }
  set low [expr { $column_west + $p * $column_width + 0.5 }]
  spread_pins $block $pins M5 north $low [expr { $low + $column_width - 1.0 }]
}

# Egress port o on the south edge of column o
set south_buses {egr_valid egr_soc egr_data}
for { set o 0 } { $o < $columns } { incr o } {
  set pins {}
  foreach bus $south_buses {
    lappend pins {*}[column_bits $block $bus $o $columns]
  }
  set low [expr { $column_west + $o * $column_width + 0.5 }]
  spread_pins $block $pins M5 south $low [expr { $low + $column_width - 1.0 }]
}

# Plane control, AHB-Lite, clock and scan on the west edge, north to south
set west_buses {rst_n sos irq ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata
                ahb_hready ahb_hreadyout ahb_hrdata ahb_hresp clk scan_en scan_in scan_out}
set pins {}
foreach bus $west_buses {
  lappend pins {*}[port_bits $block $bus]
}
set placed $pins
foreach bus [concat $north_buses $south_buses] {
  lappend placed {*}[port_bits $block $bus]
}
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed [$bterm getName]] < 0 && [$bterm getSigType] == "SIGNAL" } {
    utl::error FLW 943 "Port [$bterm getName] has no place in the top floorplan."
  }
}
spread_pins $block [lreverse $pins] M4 west [expr { $south + 1.0 }] [expr { $north - 1.0 }]
