# ============================================================================
# clock_levels.tcl  Insertion delay and skew across both levels
# ============================================================================

# ============================================================================
# Budgets
# ============================================================================

# The budgets table of the clocking section of the specification. A row that
# starts with a capital letter opens an item, and other lines continue it.
set spec [open $::env(FLAT_SPEC)]
set lines [split [read $spec] "\n"]
close $spec

set section [lsearch -regexp $lines {^[0-9]+ Clocking$}]
set rulers {}
for { set index $section } { $index < [llength $lines] && [llength $rulers] < 3 } { incr index } {
  if { [regexp {^(=+ +)=+$} [lindex $lines $index] -> first] } {
    lappend rulers $index
    set width [string length $first]
  }
}
set rows {}
if { $section >= 0 && [llength $rulers] == 3 } {
  foreach line [lrange $lines [lindex $rulers 1]+1 [lindex $rulers 2]-1] {
    set item  [string trim [string range $line 0 $width-1]]
    set limit [string trim [string range $line $width end]]
    if { [regexp {^[A-Z]} $item] } {
      lappend rows [list $item $limit]
    } else {
      lset rows end [list "[lindex $rows end 0] $item" "[lindex $rows end 1] $limit"]
    }
  }
}

set items {
  slice_insertion "Slice insertion"
  slice_skew      "Skew inside a slice"
  slice_pins      "Core clock pin to the four slice clock pins"
  top_insertion   "Top insertion"
  levels          "Skew between communicating registers"
  ports           "Registers on port paths"
}
set missing {}
dict for {key label} $items {
  set row [lsearch -inline -index 0 -glob $rows "$label*"]
  set numbers [regexp -all -inline {[0-9]+(?= ps)} [lindex $row 1]]
  if { [llength $numbers] == 0 } {
    lappend missing $label
  } else {
    set budget($key) [lindex $numbers 0]
  }
  if { $key eq "top_insertion" } {
    set budget(top_to_slices) [lindex $numbers 1]
  }
}
if { [llength $missing] > 0 || $budget(top_to_slices) eq "" } {
  puts "FAIL budgets: not found in $::env(FLAT_SPEC): [join $missing {, }]"
  exit 1
}

source [file join [file dirname [info script]] flat_session.tcl]

# ============================================================================
# Clock arrivals
# ============================================================================

# Arrivals are taken midway between early and late, so that the derates do
# not count as skew. Only the rising edge is read, and a register clocked by
# the other edge fails the check.
proc arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  foreach time [list $early $late] {
    if { ![string is double -strict $time] || abs($time) > 1e20 } {
      return ""
    }
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc statistics { times } {
  set sum 0.0
  foreach time $times {
    set sum [expr { $sum + $time }]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr { $sum / [llength $times] }] [llength $times]]
}

# Registers and SRAM clock pins of each level
set arrivals [dict create]
set clock_pin [dict create]
set unclocked {}
set group [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set time [arrival $pin]
  if { $time eq "" } {
    lappend unclocked $name
    continue
  }
  dict set arrivals $name $time
  dict set clock_pin [get_full_name [$pin instance]] $name
  set level top
  foreach slice $slices {
    if { [string first "$slice/" $name] == 0 } {
      set level $slice
    }
  }
  dict lappend group $level $time
}
set other_edge [expr { [llength [all_registers -clock_pins]] \
  - [llength [all_registers -clock_pins -rise_clock [all_clocks]]] }]
verdict "clock arrivals" [expr { [llength $unclocked] == 0 && $other_edge == 0 }] \
  "[dict size $arrivals] register clock pins with a clock, [llength $unclocked] without,\
   $other_edge on another edge"
foreach name [lrange $unclocked 0 9] {
  puts "  $name"
}

# The slice clock pin is no vertex of the flat graph, so its arrival is read
# at the first cells inside the slice. The wire from the pin to them is the
# same in every instance.
foreach slice $slices {
  set entry {}
  set pins [[get_pins $slice/clk] connected_pin_iterator]
  while { [$pins has_next] } {
    set pin [$pins next]
    if { [$pin is_load] && ![$pin is_hierarchical] && [string first "$slice/" [get_full_name $pin]] == 0 } {
      set time [arrival $pin]
      if { $time ne "" } {
        lappend entry $time
      }
    }
  }
  $pins finish
  if { [llength $entry] == 0 } {
    puts "FAIL clock arrivals: no clock reaches the cells behind $slice/clk"
    exit 1
  }
  set pin_arrival($slice) [tcl::mathfunc::min {*}$entry]
}

# ============================================================================
# Arrival table
# ============================================================================

set all_times {}
dict for {level times} $group {
  lappend all_times {*}$times
}
lassign [statistics $all_times] - - mean_all

puts ""
puts "Clock arrival in ps, $corner corner, mode $mode"
puts [format "%-22s %8s %8s %8s %8s %8s" Sinks Count Pin Min Max Mean]
lassign [statistics [dict get $group top]] least most mean count
set top_mean $mean
set top_most $most
puts [format "%-22s %8d %8s %8.1f %8.1f %8.1f" "top registers" $count - $least $most $mean]
set slice_times {}
foreach slice $slices {
  lassign [statistics [dict get $group $slice]] least most mean count
  set slice_stats($slice) [list $least $most $mean]
  lappend slice_times {*}[dict get $group $slice]
  puts [format "%-22s %8d %8.1f %8.1f %8.1f %8.1f" "$slice registers" $count $pin_arrival($slice) \
    $least $most $mean]
}
lassign [statistics $slice_times] - - slice_mean
puts [format "%-22s %8d %8s %8s %8s %8.1f" "every register" [llength $all_times] - - - $mean_all]
puts ""

# ============================================================================
# Slices
# ============================================================================

set worst_insertion 0.0
set worst_skew 0.0
set detail {}
foreach slice $slices {
  lassign $slice_stats($slice) least most
  set insertion [expr { $most - $pin_arrival($slice) }]
  set skew [expr { $most - $least }]
  set worst_insertion [expr { max($worst_insertion, $insertion) }]
  set worst_skew [expr { max($worst_skew, $skew) }]
  lappend detail [format "%s %.1f/%.1f" $slice $insertion $skew]
}
verdict "slice insertion" [expr { $worst_insertion <= $budget(slice_insertion) }] \
  [format "%.1f ps, budget %s ps (insertion/skew per slice: %s)" $worst_insertion \
  $budget(slice_insertion) [join $detail {, }]]
verdict "skew inside a slice" [expr { $worst_skew <= $budget(slice_skew) }] \
  [format "%.1f ps, budget %s ps" $worst_skew $budget(slice_skew)]

set order [lsort -real -stride 2 -index 1 [array get pin_arrival]]
lassign [lrange $order 0 1] first least
lassign [lrange $order end-1 end] last most
verdict "slice clock pins" [expr { $most - $least <= $budget(slice_pins) }] \
  [format "spread %.1f ps, from %s at %.1f to %s at %.1f, budget %s ps" [expr { $most - $least }] \
  $first $least $last $most $budget(slice_pins)]

# ============================================================================
# Top
# ============================================================================

verdict "top insertion" [expr { $top_most <= $budget(top_insertion) }] \
  [format "%.1f ps, budget %s ps" $top_most $budget(top_insertion)]
set offset [expr { $top_mean - $slice_mean }]
verdict "top against slice registers" [expr { abs($offset) <= $budget(top_to_slices) }] \
  [format "mean %.1f ps against %.1f ps, %+.1f ps, budget %s ps" $top_mean $slice_mean $offset \
  $budget(top_to_slices)]

# ============================================================================
# Registers across the slice pins
# ============================================================================

# Registers of the pins' fan-in and fan-out on the other level
proc registers { pins } {
  set found {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if { [dict exists $::arrivals $name] } {
      lappend found $name
    } elseif { ![$pin is_top_level_port] } {
      set instance [get_full_name [$pin instance]]
      if { [dict exists $::clock_pin $instance] } {
        lappend found [dict get $::clock_pin $instance]
      }
    }
  }
  return [lsort -unique $found]
}

# Scan pins carry no functional path and are left to the shift mode
set pairs 0
set worst_pair {0.0 - -}
foreach slice $slices {
  set sums($slice,into) {0 0.0}
  set sums($slice,out) {0 0.0}
}
foreach slice $slices {
  foreach boundary [get_pins -of_objects [get_cells $slice]] {
    if { [regexp {^(clk|scan_)} [$boundary port_name]] } {
      continue
    }
    set inside {}
    set role [expr { [get_property $boundary direction] eq "input" ? "is_load" : "is_driver" }]
    set pins [$boundary connected_pin_iterator]
    while { [$pins has_next] } {
      set pin [$pins next]
      if { [$pin $role] && ![$pin is_hierarchical] && [string first "$slice/" [get_full_name $pin]] == 0 } {
        lappend inside $pin
      }
    }
    $pins finish
    if { [llength $inside] == 0 } {
      continue
    }
    set launch  [registers [get_fanin -to $inside -startpoints_only -flat]]
    set capture [registers [get_fanout -from $inside -endpoints_only -flat]]
    foreach from $launch {
      foreach to $capture {
        if { ([string first "$slice/" $from] == 0) == ([string first "$slice/" $to] == 0) } {
          continue
        }
        incr pairs
        set skew [expr { [dict get $arrivals $to] - [dict get $arrivals $from] }]
        set key [expr { [string first "$slice/" $to] == 0 ? "$slice,into" : "$slice,out" }]
        lassign $sums($key) count sum
        set sums($key) [list [incr count] [expr { $sum + $skew }]]
        if { abs($skew) > abs([lindex $worst_pair 0]) } {
          set worst_pair [list $skew $from $to]
        }
      }
    }
  }
}
# Mean skew of the pairs into and out of each slice, for the bad-input case
# that delays one slice's clock. These lines judge nothing.
foreach slice $slices {
  foreach {direction sense} {into into out "out of"} {
    lassign $sums($slice,$direction) count sum
    if { $count == 0 } {
      puts "INFO mean skew $sense $slice: no pair"
    } else {
      puts [format "INFO mean skew %s %s: %+.1f ps over %d pairs" $sense $slice \
        [expr { $sum / $count }] $count]
    }
  }
}

lassign $worst_pair skew from to
verdict "skew between levels" [expr { $pairs > 0 && abs($skew) <= $budget(levels) }] \
  [format "%+.1f ps over %d register pairs, budget %s ps, capture minus launch from %s to %s" \
  $skew $pairs $budget(levels) $from $to]

# ============================================================================
# Port registers
# ============================================================================

set port_inputs  [get_ports -filter "direction == input" {ing_* egr_* ahb_*}]
set port_outputs [get_ports -filter "direction == output" {ing_* egr_* ahb_*}]
set port_registers [lsort -unique [concat \
  [registers [get_fanout -from $port_inputs -endpoints_only -flat]] \
  [registers [get_fanin -to $port_outputs -startpoints_only -flat]]]]
set worst_port {0.0 -}
foreach name $port_registers {
  set offset [expr { [dict get $arrivals $name] - $mean_all }]
  if { abs($offset) > abs([lindex $worst_port 0]) } {
    set worst_port [list $offset $name]
  }
}
lassign $worst_port offset name
verdict "port registers" [expr { [llength $port_registers] > 0 && abs($offset) <= $budget(ports) }] \
  [format "%+.1f ps from the mean of every register at %s, %d registers, budget %s ps" \
  $offset $name [llength $port_registers] $budget(ports)]

exit [expr { $failures > 0 }]
