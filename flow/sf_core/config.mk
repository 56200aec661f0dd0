# ============================================================================
# config.mk  Flow settings of the switch core top
# ============================================================================

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_ROOT)/flow/sf_core
# Views of the placed slice (early) up to placement, of the routed one after
SF_SLICE_VIEWS ?= $(PROJECT_ROOT)/build/sf_slice
SLICE_DIR := $(SF_SLICE_VIEWS)

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME     = sf_core
export DESIGN_NICKNAME = sf_core
export PLATFORM        = asap7

export VERILOG_FILES   = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_ROOT)/designs/sf_core.json))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/sf_core_func.sdc

# The slice views exist once the slice is placed. Synthesis needs none of
# them, because the slice is a black box there.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(wildcard $(SLICE_DIR)/sf_slice.lef)
# The slice RTL is read with the top, so the front end must know the slice
# SRAM as a library cell even though the slice stays a black box.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(wildcard $(SLICE_DIR)/sf_slice_SS.lib)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(wildcard $(SLICE_DIR)/sf_slice_FF.lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(wildcard $(SLICE_DIR)/sf_slice_TT.lib)

export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/scripts/parasitics.tcl

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = sf_slice
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/synth_canonicalize.tcl
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
# No FSM recoding: synthesis recoded the AHB slave's phase register into
# new registers (u_ahb_regs.phase[4] and [5], three unnamed), and sign-off's
# RTL comparison then found 163 registers' next states unproved (run 29).
export SYNTH_ARGS         = -noabc -nofsm
export ABC_AREA           = 0

# ============================================================================
# Floorplan
# ============================================================================

# Strip of 5:1 within the outline goal of 96,000 um2, in two rows of two
# slices with u_slice1 and u_slice3 mirrored (MY) on the east. From south to
# north: south band, south row, row channel, north row, north band. The
# middle channel parts the slices of a row, and the west end lies west of
# both rows. The slice size is read from its abstract (macros.tcl): the east
# slices stand flush with the east edge of the core, and the north band and
# the west end take what the outline leaves. Slice origins are multiples of
# the M5 pitch in x (the mirrored ones half a pitch off) and of 0.192 um in
# y, so every slice pin lies on a top track. The core is inset as in the
# slice, so that no rail becomes a pin at the die edge.
export DIE_AREA          = 0     0    692.55  138.51
export CORE_AREA         = 0.432 0.27 692.118 138.24
export SF_SOUTH_BAND     = 8.256
export SF_ROW_CHANNEL    = 8.448
export SF_MIDDLE_CHANNEL = 9.624

export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scripts/scan_replace.tcl
export POST_PDN_TCL        = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 0 0
# Rows stop 0.54 um from the macro edges that carry M4 pins (run 01), but
# only 0.27 um from the north and south edges, whose slice pins lie on M5
# above the cells. That gives the two bands and the row channel four rows.
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 0.27
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
# Routing layers and the M6 and M7 capacity of the global router (run 23)
export FASTROUTE_TCL       = $(LEVEL_DIR)/fastroute.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.60
# The floorplan buffers the ports, inside the band fences (pins.tcl)
export DONT_BUFFER_PORTS      = 1
# The placer's repair keeps no buffer. It inserted 655 at its first timing
# pass, while the cells still crowded the middle of the die, and in no fence
# they found rows near their nets (run 21). Repair after placement buffers
# the placed nets instead.
export GPL_KEEP_OVERFLOW      = 0
# The legalizer may move a cell 27 um across and 35 um up or down, because
# repair places a buffer on a column bus along its wire over a slice, up to
# half a slice height (28.8 um) from the nearest row.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {27 35}
export GPL_TIMING_DRIVEN      = 1
# The routability mode judges congestion by wire density over tiles, and the
# slices, which obstruct M1 to M6 over 80 % of the die, left 77 % of them
# overflowing whatever the placement. Its six inflation passes moved nothing
# off the slices and ended in the placer's divergence check (run 21).
export GPL_ROUTABILITY_DRIVEN = 0
export TNS_END_PERCENT        = 100
# Setup alone is repaired after placement; hold waits for the tree. The stock
# step's hold repair with ideal clocks put 1,001 delay cells on the input
# ports' paths (run 33), which then missed setup by up to 467 ps.
export SF_PLACE_REPAIR        = setup

# Port buffers of the west edge, chains as in the slice, every scan_out port
# gated with scan_en, and the fences lifted before repair
export POST_GLOBAL_PLACE_TCL  = $(LEVEL_DIR)/post_global_place.tcl
export SF_SCAN_CHAINS         = 0 1 2 3 4
export SF_FEEDTHROUGH_BUFFER  = BUFx2_ASAP7_75t_R

# ============================================================================
# Clock tree
# ============================================================================

# The SRAMs join the register tree after it is built, and repair waits until
# the port budgets have been set again from the built tree.
export PRE_CTS_TCL            = $(LEVEL_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(LEVEL_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SF_FLOW_SDC            = $(PROJECT_ROOT)/constraints/sf_core_func.sdc
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 15
# Leaf clusters of at most 6 registers within 15 um, and clock gates split to
# at most 8 registers each (post_cts.tcl). On the placed top of run 19 they
# took the ungated registers from 635-885 ps to 632-810 ps and the gated ones
# from 674-975 ps to 668-847 ps, at 1,486 tree buffers instead of 886.
export CTS_CLUSTER_SIZE       = 6
export CTS_CLUSTER_DIAMETER   = 15
export SF_GATE_MAX_SINKS      = 8
export SF_GATE_MAX_SPAN       = 20
# Delay cells ahead of early branches, up to the registers' 90th percentile
# (balance_cts.tcl). Up to the 99th, 2,476 cells took the registers from
# 704-876 ps to 796-873 ps at SS on placement estimates, but the added
# latency widened the derated spread, and hold repair took 16,309 buffers
# (run 30a).
export SF_CLOCK_DELAY_CELL      = BUFx2_ASAP7_75t_R
export SF_CLOCK_LEAF_CELL       = BUFx8_ASAP7_75t_L
export SF_CLOCK_DELAY_STEP      = 25
export SF_CLOCK_TARGET_QUANTILE = 0.90
# Hold is repaired after the tree, with the clock gates on the leaves
export SF_CTS_HOLD_REPAIR     = 1
# Run 31 buffered every net over 100 um after the tree (SF_MAX_WIRE_LENGTH,
# 698 buffers in 662 nets) and let hold repair use 30 % of the instances
# (SF_HOLD_MAX_BUFFER_PERCENT, 3,163 more buffers in the shift pass). On
# placement estimates hold came to -24.1 ps at 47 endpoints, but the global
# route overflowed by 151 in routing cells over the slices, clock delay nets
# among the detoured ones, and read -229.8 ps setup and -164.0 ps hold
# against run 30's -165.8 and -81.9 on the same placement. Both are left
# unset, and the far egress nets' slew is left to the ECO round, which
# repairs slew on the routed wires.
export SF_HOLD_MAX_BUFFER_PERCENT =
export SF_MAX_WIRE_LENGTH     =

# ============================================================================
# Routing
# ============================================================================

# Overflow is reported rather than stopping the run, so that a congested
# layout is still measured. Thirty congestion passes took the overflow from
# 2,088 to 1,193, but by detours of up to eight times a net's span, which
# read as -1.4 ns of setup at global route (run 25t).
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -allow_congestion -verbose
# M3 to M5 keep 0.15 of their tracks, as in the slice, instead of 0.25
export SF_GRT_LAYER_ADJUST          = M3 0.15 M4 0.15 M5 0.15
# The global router blocked M7 over the slices while it was the highest
# routing layer; routing globally up to M8 with no capacity there frees it.
export SF_GRT_SHADOW_LAYER          = M8
# No repair on the routed guides in this pass: on the second tree's route it
# had worked through 830 moves in seven minutes without improving the worst
# path (-661.9 ps at g_port[1].u_queue_ctrl.timer_expire) when it was stopped.
export SF_GRT_REPAIR                = 0
# Clock nets route with the default rule (see global_route.tcl)
export SF_GRT_NO_NDR                = 1
# M7 keeps all its tracks over the slices, where no via can land on M6
# (global_route.tcl). The regions that restore the router's own count
# elsewhere are laid on routing cells of 0.57 um.
export SF_GRT_BLOCK_LAYER           = M7
export SF_GRT_TILE                  = 0.57
# The tree's inner nets route on M5 to M7, whose resistance the tree was
# built for. Routed from M2 they brought the clock to a schedule register
# at 974 ps at SS on the global routes, where the setup paths to the slices
# lost 225 ps (run 27); from M5 these paths lost 147 ps.
export MIN_CLK_ROUTING_LAYER        = M5

# ============================================================================
# Detailed routing
# ============================================================================

# The router stops after iteration 40. In run 28 it reached 7 violations on
# M6 by iteration 35, which stood to the 57th, and the 58th ran on one thread
# for 15 minutes without finishing when it was stopped. The database is
# written with its markers, for the ECO and for inspection.
export DETAILED_ROUTE_END_ITERATION = 40

# ============================================================================
# ECO
# ============================================================================

# As in the slice: leaf drivers over 75 ps of clock slew at SS are enlarged,
# and setup is repaired with 5 ps of margin.
export SF_ECO_CLOCK_SLEW   = 75
export SF_ECO_SETUP_MARGIN = 5

# No round. Run 32's round 2 alone changed 22,720 nets among the kept wires:
# its detailed route began at 145,842 violations, left 20,263 after its
# second iteration and stopped on a pin without access points (DRT-1231). A
# round 1, which routes every signal wire again from the guides, takes as
# long as the full route (51 to 91 minutes in runs 32 and 33) and has never
# been run on the top. The top misses setup and hold by about 100 ps at
# global route, more than a round of repair on the routed database can take
# back, so the stage passes the routed database on unchanged.
export SF_ECO_ROUNDS = none

# ============================================================================
# Swaps
# ============================================================================

# A swap needs no new wire, so these margins stand only against sign-off's
# own extraction, which the stage's timing matched to 0.1 ps in run 26c.
# Port registers are held within 46 ps of their mean at SS and FF, which
# keeps TT, between them, inside the limit of 50 ps too.
export SF_ECO_SWAP_SETUP_MARGIN = 2
export SF_ECO_SWAP_HOLD_MARGIN  = 2
export SF_ECO_PORT_SKEW         = 46

# ============================================================================
# Finishing
# ============================================================================

# Static IR drop is left to sign-off
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export ADDITIONAL_GDS    = $(PROJECT_ROOT)/build/sf_slice/final.gds
