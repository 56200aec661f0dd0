# ============================================================================
# scan_replace.tcl  Swap every flop for its scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "Net scan_en not found, the design has no scan enable port."
}

# Flop to scan flop
# SDFH has the same QN-only output as DFFHQN, so D, CLK and QN keep their nets.
# A master with more pins cannot be swapped in place, so each flop is made anew
# under its own name. Each SI is tied to its own QN until the chains are
# stitched after global placement, so that no long scan wire pulls the
# placement.
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt] } {
    lappend flops [list $inst $drive $vt]
  }
}

foreach flop $flops {
  lassign $flop inst drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "No scan twin for [[$inst getMaster] getName], is the ${vt} library loaded?"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  if { [dict get $nets QN] == "NULL" } {
    set net [odb::dbNet_create $block "${name}_qn"]
    [$scan findITerm QN] connect $net
    dict set nets QN $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
}
set swapped [llength $flops]

# Leftover plain flops
set plain {}
foreach cell [all_registers -cells] {
  set lib_cell [get_full_name [get_lib_cells -of_objects $cell]]
  if { ![regexp {/(SDFH|ICG|fakeram|sf_slice)} $lib_cell] } {
    lappend plain "[get_full_name $cell] ($lib_cell)"
  }
}
if { [llength $plain] > 0 } {
  utl::error FLW 903 "Flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

utl::info FLW 904 "Scan replacement: $swapped flops now SDFH."
