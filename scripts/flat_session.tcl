# ============================================================================
# flat_session.tcl  Both levels linked flat with their parasitics
# ============================================================================

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set out      $::env(FLAT_OUT)
set failures 0

proc verdict { item passed detail } {
  if { $passed } {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

# ============================================================================
# Inputs
# ============================================================================

set slice_spef $::env(FLAT_SLICE_SPEF)
set core_spef  $::env(FLAT_CORE_SPEF)
set inputs [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_CORE_NETLIST) \
  $slice_spef $core_spef $::env(FLAT_SDC) {*}$::env(FLAT_LIBS)]
set missing {}
foreach file $inputs {
  if { ![file readable $file] } {
    lappend missing $file
  }
}
if { [llength $missing] > 0 } {
  puts "FAIL inputs: [llength $missing] missing: [join $missing {, }]"
  exit 1
}

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_CORE_NETLIST)
link_design sf_core

set slices {}
foreach cell [get_cells * -filter "ref_name == sf_slice"] {
  lappend slices [get_full_name $cell]
}
set slices [lsort $slices]
if { [llength $slices] != 4 } {
  puts "FAIL inputs: [llength $slices] instances of sf_slice in the top netlist, 4 expected"
  exit 1
}

# A test case may change the session from here on
if { $::env(FLAT_HOOK) ne "" } {
  puts "Hook $::env(FLAT_HOOK)"
  source $::env(FLAT_HOOK)
}

# ============================================================================
# Parasitics
# ============================================================================

# The top goes first. Each slice file then joins the nets that cross its pins,
# and a later read of the top would cut them apart again.
read_spef $core_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]

# A driver whose net has no load, such as an unused input port, has no wire
# in the extraction and needs none.
set section ""
set unannotated {}
set partial {}
set unloaded 0
foreach line $annotation {
  if { [regexp {^Found \d+ unannotated} $line] } {
    set section unannotated
  } elseif { [regexp {^Found \d+ partially} $line] } {
    set section partial
  } elseif { [regexp {^\s+(\S+)$} $line -> name] } {
    if { $section eq "partial" } {
      lappend partial $name
      continue
    }
    set driver [sta::find_pin $name]
    if { $driver eq "NULL" } {
      lappend unannotated $name
      continue
    }
    set loads 0
    set pins [$driver connected_pin_iterator]
    while { [$pins has_next] } {
      set pin [$pins next]
      if { $pin ne $driver && ![$pin is_hierarchical] } {
        incr loads
      }
    }
    $pins finish
    if { $loads == 0 } {
      incr unloaded
    } else {
      lappend unannotated $name
    }
  }
}
if { $section ne "partial" } {
  verdict parasitics 0 "report_parasitic_annotation gave no summary"
} else {
  set count [expr { [llength $unannotated] + [llength $partial] }]
  verdict parasitics [expr { $count == 0 }] \
    "[llength $unannotated] drivers without and [llength $partial] with part of their parasitics,\
     $unloaded drivers without a load not counted"
  foreach name [lrange [concat $unannotated $partial] 0 9] {
    puts "  $name"
  }
}

# ============================================================================
# Constraints
# ============================================================================

# The committed SDC measures the mean clock arrival for the port budgets. It
# propagates the clocks first once it is told that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_propagated] } {
    set_propagated_clock $clock
  }
}
