# ============================================================================
# save_layout.tcl  Layout picture of a placed database
# ============================================================================

read_db $::env(LAYOUT_DB)
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]

# About 1,600 pixels across, whatever the level
save_image -resolution [expr { $width / 1600.0 }] $::env(LAYOUT_PNG)
