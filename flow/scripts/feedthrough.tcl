# ============================================================================
# feedthrough.tcl  A buffer on every net that joins an input pin to outputs
# ============================================================================

# Sign-off wants a buffer at every port that switches. The flow's port
# buffering leaves a net alone whose only driver is an input pin and whose
# only loads are output pins, a lane that crosses the slice as a bare wire;
# 234 ports of the slice met no buffer in run 24j. Each such net gets one
# buffer halfway between its pins, which serves both sides.
proc buffer_feedthroughs { cell } {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if { [llength [$net getITerms]] != 0 || [$net isSpecial] } {
      continue
    }
    set inputs 0
    set outputs 0
    foreach bterm [$net getBTerms] {
      switch [$bterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    if { $inputs == 1 && $outputs >= 1 && $inputs + $outputs == [llength [$net getBTerms]] } {
      lappend nets $net
    }
  }
  set master [[ord::get_db] findMaster $cell]
  if { $master == "NULL" } {
    utl::error FLW 972 "No cell $cell for the feedthrough buffers."
  }
  set index 0
  foreach net $nets {
    set x 0
    set y 0
    set n 0
    set outputs {}
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found px py
      if { !$found } {
        utl::error FLW 971 "Pin [$bterm getName] of feedthrough [$net getName] is not placed."
      }
      set x [expr { $x + $px }]
      set y [expr { $y + $py }]
      incr n
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend outputs $bterm
      }
    }
    # The buffer drives the output pins on a net of its own; the input pin
    # keeps the old net.
    while { [$block findInst feedthrough_$index] != "NULL" } {
      incr index
    }
    set inst [odb::dbInst_create $block $master feedthrough_$index]
    set driven [odb::dbNet_create $block feedthrough_${index}_y]
    foreach bterm $outputs {
      $bterm connect $driven
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $driven
    $inst setLocation [expr { $x / $n }] [expr { $y / $n }]
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 970 "[llength $nets] feedthrough nets buffered with $cell."
  return [llength $nets]
}
