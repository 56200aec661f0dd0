# ============================================================================
# synth_canonicalize.tcl  Slice instances without parameters
# ============================================================================

# The front end hands the genvars of the black-box slice to its instances as
# parameters, which the netlist readers after synthesis reject. The genvar
# names are taken from the slice RTL and unset on every instance.
set source [open $::env(PROJECT_ROOT)/rtl/sf_slice.sv]
set text [read $source]
close $source

set unset_args {}
foreach {match name} [regexp -all -inline -- {genvar\s+(\w+)} $text] {
  lappend unset_args -unset $name
}
if { [llength $unset_args] > 0 } {
  setparam {*}$unset_args $::env(DESIGN_NAME)/t:sf_slice
}
