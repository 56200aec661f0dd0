# ============================================================================
# balance_cts.tcl  Delay cells ahead of early clock branches
# ============================================================================

# The tree builder left the top's registers 150 ps apart at SS after the
# tree, its own leaves 100 ps apart and the gated registers one clock gate
# later (run 29), and sign-off read 108.5 ps of port skew and hold misses on
# scan links across branches. Each branch whose latest register arrives
# early against the target gets buffers ahead of its driver, placed from the
# root down, so that a branch shares the delay of the cells above it. Slice
# clock pins keep the macro tree as built.

proc clock_children { net } {
  set children {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set out [[$inst findITerm GCLK] getNet]
    } elseif { [string match BUF* $master] || [string match INV* $master] } {
      set out [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    if { $out != "NULL" } {
      lappend children [list $iterm $out]
    }
  }
  return $children
}

# Latest register arrival below a net, or -1 where a slice or none is below
proc branch_latest { net } {
  global branch_latest branch_macro
  set name [$net getName]
  if { [info exists branch_latest($name)] } {
    return $branch_latest($name)
  }
  set latest -1.0
  set macro 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if { $master == "sf_slice" } {
      set macro 1
    } elseif { [string match *DFF* $master] || [string match SDF* $master] || [string match fakeram* $master] } {
      set pin [get_pins -quiet [$iterm getName]]
      if { $pin != "" } {
        set time [get_property $pin arrival_max_rise]
        if { [string is double -strict $time] } {
          set latest [expr { max($latest, $time) }]
        }
      }
    }
  }
  foreach child [clock_children $net] {
    set below [branch_latest [lindex $child 1]]
    if { $branch_macro([[lindex $child 1] getName]) } {
      set macro 1
    }
    set latest [expr { max($latest, $below) }]
  }
  set branch_latest($name) $latest
  set branch_macro($name) $macro
  return $latest
}

# The first cell drives the pins, the others each drive the cell after them
proc insert_delays { pins count x y driver_cell } {
  global clock_delays
  for { set k 0 } { $k < $count } { incr k } {
    incr clock_delays
    set cell [expr { $k == 0 ? $driver_cell : $::env(SF_CLOCK_DELAY_CELL) }]
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkdly_$clock_delays -net_name clkdly_net_$clock_delays
    # The tool may number the name, so the new cell is found as the driver
    set driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
    set pins [list [get_pins [[$driver getInst] getName]/A]]
  }
}

proc delay_branches { net above target step limit } {
  global branch_macro

  # Registers on this net
  set pins {}
  set latest -1.0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { ![$iterm isInputSignal] || !([string match *DFF* $master] || [string match SDF* $master]) } {
      continue
    }
    set pin [get_pins [$iterm getName]]
    set time [get_property $pin arrival_max_rise]
    if { ![string is double -strict $time] } {
      continue
    }
    lappend pins $pin
    set latest [expr { max($latest, $time) }]
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }

  # Branches below
  foreach child [clock_children $net] {
    lassign $child pin out
    set below [branch_latest $out]
    if { $below < 0 } {
      continue
    }
    set count 0
    if { !$branch_macro([$out getName]) } {
      set count [expr { max(0, min($limit, int(floor(($target - $below - $above) / $step)))) }]
    }
    lassign [[$pin getInst] getLocation] x y
    insert_delays [list [get_pins [$pin getName]]] $count $x $y $::env(SF_CLOCK_DELAY_CELL)
    delay_branches $out [expr { $above + $count * $step }] $target $step $limit
  }

  # The registers of a net that also drives a gate or a buffer are as early
  # as the net, so they get delay cells of their own. The cell next to them
  # is a leaf buffer: a BUFx2 that drove six registers gave them 105 ps of
  # clock slew at SS.
  if { [llength $pins] && $latest >= 0 && [llength [clock_children $net]] } {
    set count [expr { max(0, min($limit, int(floor(($target - $latest - $above) / $step)))) }]
    set n [llength $pins]
    insert_delays $pins $count [expr { $sum_x / $n }] [expr { $sum_y / $n }] $::env(SF_CLOCK_LEAF_CELL)
  }
}

proc register_spread { } {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match *DFF* $master] && ![string match SDF* $master] } {
      continue
    }
    set time [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if { [string is double -strict $time] } {
      lappend times $time
    }
  }
  return [lsort -real $times]
}

proc balance_clock { } {
  global branch_latest branch_macro clock_delays
  set clock_delays 0
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  set step $::env(SF_CLOCK_DELAY_STEP)
  estimate_parasitics -placement
  set times [register_spread]
  set count [llength $times]
  set target [lindex $times [expr { int($count * $::env(SF_CLOCK_TARGET_QUANTILE)) }]]
  utl::info FLW 940 "Clock balance: $count registers from [format %.1f [lindex $times 0]]\
    to [format %.1f [lindex $times end]] ps, target [format %.1f $target] ps."
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    array unset branch_latest
    array unset branch_macro
    set before $clock_delays
    branch_latest $root
    delay_branches $root 0.0 $target $step 6
    estimate_parasitics -placement
    set times [register_spread]
    utl::info FLW 941 "Clock balance pass $pass: [expr { $clock_delays - $before }] delay cells,\
      registers from [format %.1f [lindex $times 0]] to [format %.1f [lindex $times end]] ps."
    if { $clock_delays == $before } {
      break
    }
  }
}
