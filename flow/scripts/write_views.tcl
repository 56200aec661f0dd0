# ============================================================================
# write_views.tcl  Block abstract and timing model of one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Constraints without driving cells
# write_timing_model counts the driver of the clock port into every arc. On
# the bare clock net of 4,800 flops a BUFx2 took 3 ns and gave the model 6.1 ns
# of clock tree path, which the top then read as latency. set_drive does not
# override a driving cell, so those lines are dropped from a copy of the SDC.
set source [open $::env(RESULTS_DIR)/$::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set copy [open $::env(RESULTS_DIR)/views.sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] "\n"]
close $copy
load_design $::env(VIEW_DB) views.sdc

# The clock net has no tree yet, so it is estimated without wire, as for ideal
# clocks. Views of the routed slice carry the built tree instead.
set_wire_rc -clock -resistance 0 -capacitance 0
estimate_parasitics -placement

set corner $::env(CORNERS)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set name   $::env(DESIGN_NAME)

# The top drives every pin through its own buffers
set_drive 0 [all_inputs]
write_timing_model -library_name ${name}_${suffix} \
  $::env(VIEW_DIR)/${name}_${suffix}.lib

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/${name}.lef
}
