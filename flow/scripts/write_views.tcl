# ============================================================================
# write_views.tcl  Block abstract and timing model of one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_DB) $::env(VIEW_SDC)
estimate_parasitics -placement

set corner $::env(CORNERS)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set name   $::env(DESIGN_NAME)

# The top drives every pin through its own buffers, and a driving cell left on
# the clock port would be counted into every arc of the model.
set_drive 0 [all_inputs]
write_timing_model -library_name ${name}_${suffix} \
  $::env(VIEW_DIR)/${name}_${suffix}.lib

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/${name}.lef
}
