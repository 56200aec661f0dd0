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

# Parasitics
# Before the tree is built the clock net is estimated without wire, as for
# ideal clocks. After it the tree is propagated, from placement estimates or
# from the routed slice's extraction.
switch -glob -- $::env(VIEW_PARASITICS) {
  ideal {
    set_wire_rc -clock -resistance 0 -capacitance 0
    estimate_parasitics -placement
  }
  placement {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  *.spef {
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_PARASITICS)
  }
  default {
    utl::error FLW 941 "Unknown view parasitics $::env(VIEW_PARASITICS)."
  }
}

set corner $::env(CORNERS)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set name   $::env(DESIGN_NAME)

# The top drives every pin through its own buffers
set_drive 0 [all_inputs]
write_timing_model -library_name ${name}_${suffix} \
  $::env(VIEW_DIR)/${name}_${suffix}.lib

if { $corner == "slow" } {
  set lef $::env(VIEW_DIR)/${name}.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Obstructions over the whole outline
  # The abstract draws one obstruction a layer around the shapes on it, which
  # left strips along the edges open: 0.43 um along the east edge on every
  # layer, where the top's router ran wires inside the slice. Every metal
  # layer the slice obstructs is therefore blocked over its whole outline,
  # and no further, because the slice's VSS straps on M5 end 5 nm past its
  # north edge and an obstruction drawn around them covered the north pins on
  # M5 up to that line, where the top's router then found no way in. Cut
  # layers stay open for the top's supply vias onto the M6 pins.
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  # Supply pins in pieces
  # The top's IR analysis draws a block's current at the middle of each of
  # its pin shapes. Straps the length of the slice put all its current at a
  # few points; on the stacked floorplan that read a drop of 38 % there. Each
  # strap is therefore written as pieces of 5.4 um (two pitches of the
  # slice's M5 straps), so that the current enters along the strap as it
  # does through the slice's own M5 straps.
  set piece 5.4
  set clipped {}
  set in_obs 0
  set in_supply 0
  foreach line $lines {
    if { [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height] } {
    } elseif { [regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line] } {
      set in_supply 1
    } elseif { $in_supply && [regexp {^\s*END\s+(VDD|VSS)\s*$} $line] } {
      set in_supply 0
    } elseif { $in_supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] } {
      for { set x $x0 } { $x < $x1 - 1e-6 } { set x [expr { $x + $piece }] } {
        lappend clipped [format "%sRECT  %.3f %s %.3f %s ;" $indent $x $y0 \
          [expr { min($x + $piece, $x1) }] $y1]
      }
      continue
    } elseif { [regexp {^\s*OBS\s*$} $line] } {
      set in_obs 1
    } elseif { $in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
      set metal [regexp {^M[1-6]$} $layer]
      set drawn 0
    } elseif { $in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] } {
      if { $metal } {
        if { $drawn } {
          continue
        }
        set line [format "%sRECT  0 0 %s %s ;" $indent $width $height]
        set drawn 1
      } else {
        set line [format "%sRECT  %s %s %.3f %.3f ;" $indent $x0 $y0 \
          [expr { min($x1, $width) }] [expr { min($y1, $height) }]]
      }
    } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
      set in_obs 0
    }
    lappend clipped $line
  }
  set file [open $lef w]
  puts -nonewline $file [join $clipped "\n"]
  close $file
}
