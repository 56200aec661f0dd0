# ============================================================================
# macros.tcl  Slices stacked in the strip, schedule tables west
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set core_west  [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]

# Slices, u_slice0 to the north
for { set k 0 } { $k < 4 } { incr k } {
  set slice [$block findInst u_slice$k]
  if { $slice == "NULL" } {
    utl::error FLW 941 "Slice instance u_slice$k not found."
  }
  set height [ord::dbu_to_microns [[$slice getMaster] getHeight]]
  set x [expr { [ord::dbu_to_microns [$die xMin]] + $::env(SF_WEST_END) }]
  set y [expr { [ord::dbu_to_microns [$die yMin]] + $::env(SF_SOUTH_BAND) \
                + (3 - $k) * ($height + $::env(SF_SLICE_CHANNEL)) }]
  place_macro -macro_name u_slice$k -location [list $x $y] -orientation R0
}

# Schedule tables
# Both stand in MY with their pins facing east into the slot logic. The
# column west of them is left to the plane control pins and their registers.
set tables {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    lappend tables $inst
  }
}
if { [llength $tables] != 2 } {
  utl::error FLW 942 "Expected two schedule tables, found [llength $tables]."
}
set tables [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $tables]
set table_height [ord::dbu_to_microns [[[lindex $tables 0] getMaster] getHeight]]
set middle [expr { ($core_south + $core_north) / 2 }]
set x [expr { $core_west + 6.48 }]
place_macro -macro_name [[lindex $tables 0] getName] -orientation MY \
  -location [list $x [expr { $middle + 2.16 }]]
place_macro -macro_name [[lindex $tables 1] getName] -orientation MY \
  -location [list $x [expr { $middle - 2.16 - $table_height }]]
