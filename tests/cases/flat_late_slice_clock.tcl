# ============================================================================
# flat_late_slice_clock.tcl  Clock of u_slice2 delayed by 300 ps
# ============================================================================

# The wire from the top's clock driver into the slice takes 300 ps, as a
# branch of the top's tree left unbalanced would.
set driver {}
set entry {}
set pins [[get_pins u_slice2/clk] connected_pin_iterator]
while { [$pins has_next] } {
  set pin [$pins next]
  if { [$pin is_hierarchical] } {
    continue
  }
  if { [$pin is_driver] } {
    set driver $pin
  } elseif { [string match u_slice2/* [get_full_name $pin]] } {
    lappend entry $pin
  }
}
$pins finish

set_assigned_delay -net -from $driver -to $entry 300
