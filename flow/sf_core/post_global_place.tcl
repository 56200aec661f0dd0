# ============================================================================
# post_global_place.tcl  Fences lifted, port buffers, scan chains
# ============================================================================

# Port buffers
# The floorplan made those of the fenced logic and held them with dont-touch
# through the placer's buffer removal. The other ports are buffered now,
# and the held buffers freed for repair.
suppress_message RSZ 85
buffer_ports
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { [$bterm getNet] == "NULL" } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [regexp {^(input|output)\d+$} [[$iterm getInst] getName]] } {
      [$iterm getInst] setDoNotTouch 0
    }
  }
}

source $::env(PROJECT_ROOT)/flow/scripts/post_global_place.tcl

# Scan outputs
# A chain ends on whatever flop its placed order reaches last, and many of
# those have no reset, so the core's scan_out bits were unknown after reset
# in mode func (the four-state simulation on the netlists of run 14 found 15).
# Each scan_out port is driven through an AND with scan_en, so it is 0 while
# scan_en is 0, as the RTL ties it, and passes the chain in shift. This covers
# the slices' chains too, which leave the core through the same ports.
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
if { $and_master == "NULL" } {
  utl::error FLW 961 "AND2x2_ASAP7_75t_R not found."
}
set scan_en [$block findBTerm scan_en]
if { $scan_en == "NULL" || [$scan_en getNet] == "NULL" } {
  utl::error FLW 962 "Port scan_en not found or not connected."
}
set enable_net [$scan_en getNet]

# AND of a chain net with scan_en into sink, placed beside the port; detailed
# placement legalizes it
proc add_shift_gate { block master kind index chain_net enable_net sink bterm } {
  set gate [odb::dbInst_create $block $master "${kind}_gate_$index"]
  set gated_net [odb::dbNet_create $block "${kind}_gated_$index"]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $gated_net
  $sink connect $gated_net

  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$box xMin], [$core xMax] - [$master getWidth])) }]
  set y [expr { max([$core yMin], min([$box yMin], [$core yMax] - [$master getHeight])) }]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

set gated 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set port_net [$bterm getNet]
  if { $port_net == "NULL" } {
    utl::error FLW 963 "[$bterm getName] is not connected."
  }
  # The gate goes ahead of a port buffer if there is one
  set driver [$port_net getFirstOutput]
  if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set sink [[$driver getInst] findITerm A]
    set chain_net [$sink getNet]
    $sink disconnect
  } else {
    set sink $bterm
    set chain_net $port_net
    $bterm disconnect
  }
  if { [$chain_net getFirstOutput] == "NULL" && [llength [$chain_net getBTerms]] == 0 } {
    utl::error FLW 964 "scan_out\[$index\] has no chain driving it."
  }
  add_shift_gate $block $and_master scan_out $index $chain_net $enable_net $sink $bterm
  incr gated
}
if { $gated != 21 } {
  utl::error FLW 965 "Expected 21 scan_out ports, gated $gated."
}
utl::info FLW 966 "Gated $gated scan_out ports with scan_en."

# Scan inputs of the slices
# The slices' scan_in pins stand up to about 340 um from the west ports, and
# in func the port budget and the slices' own input budget left no time for
# that wire (run 23i: -256.6 ps, from these pins alone). The RTL therefore
# gates each with scan_en (sf_core.sv, slice_scan_in), so that in func the
# slice pin holds 0 and no path starts at the port. Until run 29 the gates
# were added here, and sign-off's equivalence checks then found the slices'
# scan_in pins different from the synthesised netlist. This checks that no
# slice scan_in pin hangs on a port's net, directly or behind a port buffer.
set port_nets [dict create]
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[\d+\]$} [$bterm getName]] || [$bterm getNet] == "NULL" } {
    continue
  }
  set port_net [$bterm getNet]
  dict set port_nets [$port_net getName] [$bterm getName]
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      dict set port_nets [[[[$iterm getInst] findITerm Y] getNet] getName] [$bterm getName]
    }
  }
}
set slice_scan_pins 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sf_slice" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![string match {scan_in*} [[$iterm getMTerm] getName]] } {
      continue
    }
    incr slice_scan_pins
    set net [$iterm getNet]
    if { $net == "NULL" } {
      utl::error FLW 986 "[$inst getName]/[[$iterm getMTerm] getName] is not connected."
    }
    if { [dict exists $port_nets [$net getName]] } {
      utl::error FLW 987 "[$inst getName]/[[$iterm getMTerm] getName] hangs on\
        [dict get $port_nets [$net getName]] without the scan_en gate of the RTL."
    }
  }
}
if { $slice_scan_pins != 16 } {
  utl::error FLW 988 "Expected 16 slice scan_in pins, found $slice_scan_pins."
}
utl::info FLW 989 "The $slice_scan_pins slice scan_in pins are gated in the RTL."
global_connect

# Fences
# They have placed the port logic by band and column. Repair buffers join no
# group, and the fences leave no rows for them in the bands, so the fences
# are removed before repair and legalization.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
