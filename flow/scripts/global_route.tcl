# ============================================================================
# global_route.tcl  Global route that keeps a congested result
# ============================================================================

# The stock step routes again after its power recovery without
# -allow_congestion and stops on any overflow. This one routes once, keeps
# the result and reports it, so that a congested level still reaches
# detailed routing and can be measured.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# Routing layers
# The global router treats the highest routing layer over a block as blocked
# when every layer below it is obstructed there. With M7 as the highest layer
# the top could not cross a slice at all: run 13 put 304,131 overflow on M3
# over the slices and left M7 1.8 % used. Routing globally up to M8, with no
# capacity on M8, frees M7 over the slices; the detailed router still stops at
# MAX_ROUTING_LAYER, and M8 stays a supply layer.
# A level without partitions keeps the layers of its database.
if { [env_var_exists_and_non_empty SF_GRT_SHADOW_LAYER] } {
  set shadow_name $::env(SF_GRT_SHADOW_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$shadow_name \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$shadow_name
  set_global_routing_layer_adjustment $shadow_name 1.0
}

# Capacity reserves of single layers
# SF_GRT_LAYER_ADJUST holds pairs of a layer and the share of its tracks that
# the global router keeps for the detailed router, in place of the reserve
# that the floorplan set for every layer.
if { [env_var_exists_and_non_empty SF_GRT_LAYER_ADJUST] } {
  foreach {layer share} $::env(SF_GRT_LAYER_ADJUST) {
    set_global_routing_layer_adjustment $layer $share
    utl::info FLW 954 "Global routing reserve of $layer set to $share."
  }
}

# Layer over the blocks
# The global router halves a layer's capacity wherever the layer below it is
# obstructed, for the fat vias that it expects there. Over a slice nothing can
# drop below M7, yet M7 kept 4 of its 8.9 tracks a routing cell, and the
# column buses over the south row overflowed by one in six whole columns,
# 600 of the top's 1,222 overflow; most of the rest were jogs on M3, M5 and
# M6 inside the slices around those columns (run 26). The layer is doubled
# everywhere and then halved again outside the blocks, in the routing cells
# that the router's own reduction leaves alone. The size of a routing cell is
# checked once the router has laid its grid.
proc block_free_regions { layer_name tile } {
  set block [ord::get_db_block]
  set below [expr { [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel] - 1 }]
  set die [$block getDieArea]
  set columns [expr { [$die dx] / $tile }]
  set rows [expr { [$die dy] / $tile }]
  set spans {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set obstructs 0
    foreach shape [$master getObstructions] {
      set layer [$shape getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] == $below } {
        set obstructs 1
      }
    }
    if { !$obstructs } {
      continue
    }
    set box [$inst getBBox]
    lappend spans [list [expr { [$box xMin] / $tile }] [expr { [$box xMax] / $tile }] \
                        [expr { [$box yMin] / $tile }] [expr { [$box yMax] / $tile }]]
  }
  set regions {}
  set open {}
  for { set row 0 } { $row <= $rows } { incr row } {
    set runs {}
    if { $row < $rows - 1 } {
      set covered {}
      foreach span $spans {
        lassign $span x_low x_high y_low y_high
        if { $row >= $y_low && $row < $y_high } {
          lappend covered [list $x_low $x_high]
        }
      }
      set column 0
      foreach interval [lsort -integer -index 0 $covered] {
        lassign $interval x_low x_high
        if { $x_low > $column } {
          lappend runs [list $column [expr { $x_low - 1 }]]
        }
        set column [expr { max($column, $x_high) }]
      }
      if { $column < $columns } {
        lappend runs [list $column [expr { $columns - 1 }]]
      }
    }
    if { $open != {} && [lindex $open 0] != $runs } {
      lassign $open previous first_row
      foreach run $previous {
        lappend regions [list {*}$run $first_row [expr { $row - 1 }]]
      }
      set open {}
    }
    if { $open == {} && $runs != {} } {
      set open [list $runs $row]
    }
  }
  return $regions
}

if { [env_var_exists_and_non_empty SF_GRT_BLOCK_LAYER] } {
  set block_layer $::env(SF_GRT_BLOCK_LAYER)
  set tile [ord::microns_to_dbu $::env(SF_GRT_TILE)]
  set_global_routing_layer_adjustment $block_layer -1.0
  set regions [block_free_regions $block_layer $tile]
  foreach region $regions {
    lassign $region x_low x_high y_low y_high
    set quarter [expr { $tile / 4 }]
    set_global_routing_region_adjustment [list \
      [ord::dbu_to_microns [expr { $x_low * $tile + $quarter }]] \
      [ord::dbu_to_microns [expr { $y_low * $tile + $quarter }]] \
      [ord::dbu_to_microns [expr { ($x_high + 1) * $tile - $quarter }]] \
      [ord::dbu_to_microns [expr { ($y_high + 1) * $tile - $quarter }]]] \
      -layer $block_layer -adjustment 0.5
  }
  utl::info FLW 955 "$block_layer doubled over the blocks, halved again in\
    [llength $regions] regions."
}

# Non-default rules of the clock tree
# Where overflow remains, the global router takes the rule off one clock net
# at a time and routes again; on the top's second tree that had run over 20
# minutes and five such rounds when it was stopped. The top's clock nets
# therefore route with the default rule from the start.
if { [env_var_exists_and_non_empty SF_GRT_NO_NDR] && $::env(SF_GRT_NO_NDR) } {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getNonDefaultRule] != "NULL" } {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  utl::info FLW 953 "Non-default rule taken off $cleared nets."
}

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

if { [env_var_exists_and_non_empty SF_GRT_BLOCK_LAYER] } {
  set grid [[ord::get_db_block] getGCellGrid]
  foreach steps [list [$grid getGridX] [$grid getGridY]] {
    if { [lindex $steps 1] - [lindex $steps 0] != $tile } {
      utl::error FLW 956 "Routing cells are [ord::dbu_to_microns [expr { [lindex $steps 1] - [lindex $steps 0] }]] um,\
        the regions of $block_layer assumed $::env(SF_GRT_TILE) um."
    }
  }
}

# Repair on the routed guides
# The stock step's incremental routes stop on any overflow, so they are
# called here with -allow_congestion. The slice skips this, because its first
# incremental route after repair had not ended after 30 minutes (run 13).
if { [env_var_exists_and_non_empty SF_GRT_REPAIR] && $::env(SF_GRT_REPAIR) } {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  # Setup only: hold repair after the top's tree already reached the
  # resizer's buffer limit
  repair_timing_helper -setup
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
}

# Timing on the routed guides
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Nothing may be left on the shadow layer, and the detailed router, which
# reads its layer range from the database, must stop below it: the top's
# route of run 15 put 8,086 um of signal wire on M8 before this was added.
if { [env_var_exists_and_non_empty SF_GRT_SHADOW_LAYER] } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set shadow [[ord::get_db_tech] findLayer $::env(SF_GRT_SHADOW_LAYER)]
  set used 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if { [$guide getLayer] == $shadow } {
        incr used
      }
    }
  }
  if { $used > 0 } {
    utl::error FLW 951 "$used route guides lie on $::env(SF_GRT_SHADOW_LAYER)."
  }
  utl::info FLW 952 "No route guide on $::env(SF_GRT_SHADOW_LAYER)."
}

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
