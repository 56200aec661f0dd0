# ============================================================================
# flow.mk  Implementation of both levels through placement
# ============================================================================

FLOW_THREADS ?= 8
# Every stage of the top runs on 12 threads unless given otherwise
FLOW_THREADS_sf_core ?= 12
FLOW_VARIANT ?= base
FLOW_TIMEOUT ?= 4h

# DFFHQx4 has no scan twin. The platform sets this list with '=', so it is
# given on the command line of every flow call.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The flow's steps of one call must run in order, so its make leaves the
# jobserver of a 'make -j': under 'make -j2' the tree step's copy ran before
# the tree was built, and the global route took the old tree (run 30).
orfs = timeout $(FLOW_TIMEOUT) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS)) DONT_USE_CELLS='$(DONT_USE)' \
  SF_SLICE_VIEWS=$(BUILD)/sf_slice/$(2)
results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/$(FLOW_VARIANT)
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ROOT)/designs/$(1).json)

# Lines of one ruled section of a config.mk, without the ruler of the next
config_section = awk -v title='\# $(2)' \
  'previous ~ /^\# =+$$/ && /^\# / { on = ($$0 == title) } { previous = $$0 } on { line[++n] = $$0 } \
   END { while (n > 0 && (line[n] == "" || line[n] ~ /^\# =+$$/)) n--; for (i = 1; i <= n; i++) print line[i] }' \
  flow/$(1)/config.mk

# A key holds the hashes of a stage's inputs. It is rewritten while make reads
# this file, and only when they change, because the checkout is laid anew each
# session and dates mean nothing. A key made as a target with FORCE would be
# taken as new by every stage that reaches it twice.
# Makes of both levels can run side by side, so each writes a file of its own
# and replaces the key only when the content differs.
define write_key
$(shell mkdir -p $(BUILD)/$(1)/keys && cd $(ROOT) && new=$(BUILD)/$(1)/keys/$(2).new.$$$$ && \
  ( $(3) ) > $$new 2>/dev/null; \
  if cmp -s $$new $(BUILD)/$(1)/keys/$(2); then rm $$new; \
  else echo "$(2) inputs of $(1) changed" >&2; mv $$new $(BUILD)/$(1)/keys/$(2); fi)
endef

.PRECIOUS: $(BUILD)/%/synth.done $(BUILD)/%/floorplan.done
.PRECIOUS: $(BUILD)/%/global_place.done $(BUILD)/%/place.done
.PRECIOUS: $(BUILD)/%/cts.done $(BUILD)/%/grt.done $(BUILD)/%/route.done $(BUILD)/%/eco.done
.PRECIOUS: $(BUILD)/%/swap.done
.PRECIOUS: $(BUILD)/%/final.done

# The top reads the slice as a block, from an abstract and one Liberty model
# per corner. It is floorplanned and placed with the views of the placed
# slice, so that it can start while the slice is built. Its tree is built and
# routed with the views of the routed slice, because the views of the slice
# with its tree gave a clock latency about 40 ps longer than the routed
# slice's, and a top balanced to them misses hold against the final views.
# Sign-off reads the views of the routed slice too.
slice_views = $(1)/sf_slice.lef $(1)/sf_slice_SS.lib $(1)/sf_slice_TT.lib $(1)/sf_slice_FF.lib
views_sf_core := $(call slice_views,$(BUILD)/sf_slice/early)
cts_views_sf_core := $(call slice_views,$(BUILD)/sf_slice)
final_views_sf_core := $(call slice_views,$(BUILD)/sf_slice) $(BUILD)/sf_slice/final.gds
# The top's keys name the slice's keys that decide these views, not the views
# themselves, because a make that runs the slice rewrites the views after
# it has read the keys, and the next make would start the top again.
view_keys_sf_core := $(BUILD)/sf_slice/keys/views
routed_view_keys_sf_core := $(BUILD)/sf_slice/keys/views $(BUILD)/sf_slice/keys/final
# Levels that repair setup alone after placement (see the placement rules)
setup_place_repair = $(filter setup,$(shell sed -n 's/^export SF_PLACE_REPAIR *= *//p' $(ROOT)/flow/$(1)/config.mk))
# Views folder for the stages from the tree on (the slice reads none)
tree_views = $(if $(filter sf_core,$(1)),,cts)

$(foreach level,sf_slice sf_core,\
  $(call write_key,$(level),synth,sha1sum $(call rtl_files,$(level)) constraints/$(level)_func.sdc \
    flow/scripts/parasitics.tcl $(wildcard flow/$(level)/synth*.tcl); \
    $(call config_section,$(level),Design); $(call config_section,$(level),Synthesis)) \
  $(call write_key,$(level),floorplan,sha1sum $(BUILD)/$(level)/keys/synth; \
    sha1sum flow/$(level)/macros.tcl flow/$(level)/pins.tcl flow/$(level)/pdn.tcl \
    $(wildcard flow/$(level)/fences.tcl) $(wildcard flow/$(level)/fastroute.tcl) \
    flow/scripts/fence_util.tcl flow/scripts/scan_replace.tcl \
    flow/scripts/pin_util.tcl \
    $(wildcard $(view_keys_$(level))); $(call config_section,$(level),Floorplan)) \
  $(call write_key,$(level),place,sha1sum $(BUILD)/$(level)/keys/floorplan; \
    sha1sum flow/scripts/scan_stitch.tcl flow/scripts/post_global_place.tcl flow/scripts/feedthrough.tcl \
      $(if $(call setup_place_repair,$(level)),flow/scripts/place_repair.tcl) \
      $(wildcard flow/$(level)/post_global_place.tcl); \
    $(call config_section,$(level),Placement)) \
  $(call write_key,$(level),cts,sha1sum $(BUILD)/$(level)/keys/place; \
    sha1sum flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl $(wildcard flow/$(level)/*_cts.tcl) \
      $(wildcard $(routed_view_keys_$(level))); \
    $(call config_section,$(level),Clock tree)) \
  $(call write_key,$(level),route,sha1sum $(BUILD)/$(level)/keys/cts flow/scripts/global_route.tcl; \
    $(call config_section,$(level),Routing)) \
  $(call write_key,$(level),detail,sha1sum $(BUILD)/$(level)/keys/route; \
    $(call config_section,$(level),Detailed routing)) \
  $(call write_key,$(level),eco,sha1sum $(BUILD)/$(level)/keys/detail flow/scripts/eco_extract.tcl \
    flow/scripts/eco.tcl; $(call config_section,$(level),ECO)) \
  $(call write_key,$(level),swap,sha1sum $(BUILD)/$(level)/keys/eco flow/scripts/eco_extract.tcl \
    flow/scripts/eco_swap.tcl; $(call config_section,$(level),Swaps)) \
  $(call write_key,$(level),final,sha1sum $(BUILD)/$(level)/keys/swap; \
    sha1sum /dev/null $(wildcard flow/$(level)/final*.tcl) $(wildcard $(routed_view_keys_$(level))); \
    $(call config_section,$(level),Finishing)) \
  $(call write_key,$(level),views,sha1sum $(BUILD)/$(level)/keys/place flow/scripts/write_views.tcl))

# ============================================================================
# Synthesis
# ============================================================================

$(BUILD)/%/synth.done: $(BUILD)/%/keys/synth
	@mkdir -p $(BUILD)/$*/logs
	$(call orfs,$*) do-yosys-canonicalize do-yosys > $(BUILD)/$*/logs/synth.log 2>&1
	cp $(call results,$*)/1_2_yosys.v $(BUILD)/$*/synth.v
	cp $(BUILD)/$*/orfs/reports/asap7/$*/$(FLOW_VARIANT)/synth_stat.txt $(BUILD)/$*/synth_stat.txt
	touch $@

# ============================================================================
# Floorplan
# ============================================================================

# The netlist becomes a database here, because the top needs the slice views
# for that and its synthesis must not wait for them.

$(BUILD)/%/floorplan.done: $(BUILD)/%/keys/floorplan $(BUILD)/%/synth.done
	$(call orfs,$*,early) do-1_synth do-floorplan > $(BUILD)/$*/logs/floorplan.log 2>&1
	cp $(call results,$*)/2_floorplan.odb $(BUILD)/$*/floorplan.odb
	touch $@

# ============================================================================
# Placement
# ============================================================================

$(BUILD)/%/global_place.done: $(BUILD)/%/keys/place $(BUILD)/%/floorplan.done
	$(call orfs,$*,early) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  > $(BUILD)/$*/logs/global_place.log 2>&1
	cp $(call results,$*)/3_3_place_gp.odb $(BUILD)/$*/global_place.odb
	touch $@

# A level whose SF_PLACE_REPAIR is "setup" repairs setup alone after
# placement (flow/scripts/place_repair.tcl), the others take the stock step,
# which repairs hold too.
place_repair = $(if $(call setup_place_repair,$(1)),\
  run RUN_SCRIPT=$(ROOT)/flow/scripts/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing,\
  do-3_6_place_repair_timing)

$(BUILD)/%/place.done: $(BUILD)/%/global_place.done
	$(call orfs,$*,early) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  > $(BUILD)/$*/logs/place.log 2>&1
	$(call orfs,$*,early) $(call place_repair,$*) >> $(BUILD)/$*/logs/place.log 2>&1
	cp $(call results,$*)/3_6_place_repair_timing.odb $(BUILD)/$*/place.odb
	touch $@

# ============================================================================
# Clock tree
# ============================================================================

# The stock step builds the tree from the placed database before repair, so
# the repaired one takes its place.
$(BUILD)/%/cts.done: $(BUILD)/%/keys/cts $(BUILD)/%/place.done
	cp $(call results,$*)/3_6_place_repair_timing.odb $(call results,$*)/3_place.odb
	$(call orfs,$*,$(call tree_views,$*)) do-4_1_cts do-4_cts > $(BUILD)/$*/logs/cts.log 2>&1
	cp $(call results,$*)/4_cts.odb $(BUILD)/$*/cts.odb
	touch $@

$(BUILD)/sf_core/cts.done: $(BUILD)/sf_slice/views.done

# ============================================================================
# Routing
# ============================================================================

# The global router writes its congestion report only where it finds
# congestion, so a report of an earlier route is removed first, and an empty
# one stands for a route without congestion.
$(BUILD)/%/grt.done: $(BUILD)/%/keys/route $(BUILD)/%/cts.done
	rm -f $(BUILD)/$*/orfs/reports/asap7/$*/$(FLOW_VARIANT)/congestion.rpt
	$(call orfs,$*,$(call tree_views,$*)) run RUN_SCRIPT=$(ROOT)/flow/scripts/global_route.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt > $(BUILD)/$*/logs/grt.log 2>&1
	test -f $(BUILD)/$*/orfs/reports/asap7/$*/$(FLOW_VARIANT)/congestion.rpt || \
	  : > $(BUILD)/$*/orfs/reports/asap7/$*/$(FLOW_VARIANT)/congestion.rpt
	cp $(call results,$*)/5_1_grt.odb $(BUILD)/$*/grt.odb
	touch $@

$(BUILD)/%/route.done: $(BUILD)/%/keys/detail $(BUILD)/%/grt.done
	$(call orfs,$*,$(call tree_views,$*)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  > $(BUILD)/$*/logs/route.log 2>&1
	cp $(call results,$*)/5_route.odb $(BUILD)/$*/route.odb
	touch $@

# The last violations are repaired on the routed database with extracted
# parasitics, in the rounds that a level's SF_ECO_ROUNDS lists
# (flow/scripts/eco.tcl). Each run starts again from the database of detailed
# routing. A round that stops on a pin without access points has listed the
# pin and is run again, each time with one more pin listed. Round 1 routes
# every signal net again from the guides, round 2 only the nets that it
# changes and those that the route's markers name. A level whose rounds are
# 'none' keeps its routed database.
eco_rounds = $(or $(strip $(shell sed -n 's/^export SF_ECO_ROUNDS *= *//p' $(ROOT)/flow/$(1)/config.mk)),\
  $(error SF_ECO_ROUNDS is not set in flow/$(1)/config.mk))
$(BUILD)/%/eco.done: $(BUILD)/%/keys/eco $(BUILD)/%/route.done
	cp $(BUILD)/$*/route.odb $(call results,$*)/5_route.odb
	rm -f $(call results,$*)/5_4_eco_blocked_pins_*.txt
	for round in $(filter-out none,$(call eco_rounds,$*)); do \
	  $(call orfs,$*,$(call tree_views,$*)) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_extract.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_extract_$$round > $(BUILD)/$*/logs/eco_extract_$$round.log 2>&1 || exit 1; \
	  for attempt in 1 2 3 4; do \
	    $(call orfs,$*,$(call tree_views,$*)) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl \
	      SF_ECO_ROUND=$$round RUN_LOG_NAME_STEM=5_4_eco_$$round > $(BUILD)/$*/logs/eco_$$round.log 2>&1 && break; \
	    blocked=$(call results,$*)/5_4_eco_blocked_pins_$$round.txt; \
	    if [ $$attempt = 4 ] || [ ! -s $$blocked ] || [ $$(wc -l < $$blocked) -lt $$attempt ]; then exit 1; fi; \
	    cp $(BUILD)/$*/logs/eco_$$round.log $(BUILD)/$*/logs/eco_$${round}_stopped_$$attempt.log; \
	  done; \
	done
	cp $(call results,$*)/5_route.odb $(BUILD)/$*/eco.odb
	touch $@

# Flavor swaps on the repaired database, which need no new wire
# (flow/scripts/eco_swap.tcl), in func, shift and func again. They take the
# last picoseconds, so the top, which misses by a hundred and more before
# any ECO round, skips them for now.
swap_modes = $(if $(filter sf_core,$(1)),,func shift func)
$(BUILD)/%/swap.done: $(BUILD)/%/keys/swap $(BUILD)/%/eco.done
	cp $(BUILD)/$*/eco.odb $(call results,$*)/5_route.odb
	$(if $(call swap_modes,$*),$(call orfs,$*,$(call tree_views,$*)) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=5_5_swap_extract > $(BUILD)/$*/logs/swap_extract.log 2>&1)
	pass=0; for mode in $(call swap_modes,$*); do \
	  pass=$$((pass + 1)); \
	  $(call orfs,$*,$(call tree_views,$*)) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_swap.tcl \
	    SF_SWAP_MODE=$$mode SF_SWAP_SDC=$(ROOT)/constraints/$*_$$mode.sdc \
	    RUN_LOG_NAME_STEM=5_5_swap_$$pass > $(BUILD)/$*/logs/swap_$$pass.log 2>&1 || exit 1; \
	done
	cp $(call results,$*)/5_route.odb $(BUILD)/$*/swap.odb
	touch $@

# ============================================================================
# Finishing
# ============================================================================

$(BUILD)/%/final.done: $(BUILD)/%/keys/final $(BUILD)/%/swap.done
	cp $(BUILD)/$*/swap.odb $(call results,$*)/5_route.odb
	$(call orfs,$*) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	  > $(BUILD)/$*/logs/final.log 2>&1
	$(call orfs,$*) do-gds > $(BUILD)/$*/logs/gds.log 2>&1
	cp $(call results,$*)/6_final.odb $(BUILD)/$*/final.odb
	cp $(call results,$*)/6_final.gds $(BUILD)/$*/final.gds
	cp $(call results,$*)/6_final.v $(BUILD)/$*/final.v
	cp $(call results,$*)/6_final.sdc $(BUILD)/$*/final.sdc
	cp $(call results,$*)/6_final.spef $(BUILD)/$*/final.spef
	touch $@

$(BUILD)/sf_core/final.done: $(BUILD)/sf_slice/views.done

# ============================================================================
# Slice views for the top
# ============================================================================

# Each corner's model is written in a session of its own, because with several
# corners loaded the fast model takes the slow clock-to-output. The early views
# come from the globally placed slice, which has its final outline and pins,
# so the top can be placed while the slice is routed.
write_slice_views = for corner in slow typical fast; do \
	  $(call orfs,sf_slice) run RUN_SCRIPT=$(ROOT)/flow/scripts/write_views.tcl \
	    CORNERS=$$corner VIEW_DB=$(1) VIEW_SDC=$(2) VIEW_PARASITICS=$(3) \
	    VIEW_DIR=$(4) RUN_LOG_NAME_STEM=views_$$corner \
	    > $(BUILD)/sf_slice/logs/views_$$corner.log 2>&1 || exit 1; \
	done

$(BUILD)/sf_slice/early_views.done: $(BUILD)/sf_slice/keys/views $(BUILD)/sf_slice/global_place.done
	mkdir -p $(BUILD)/sf_slice/early
	$(call write_slice_views,3_3_place_gp.odb,2_floorplan.sdc,ideal,$(BUILD)/sf_slice/early)
	touch $@

$(BUILD)/sf_slice/cts_views.done: $(BUILD)/sf_slice/keys/views $(BUILD)/sf_slice/cts.done
	mkdir -p $(BUILD)/sf_slice/cts
	$(call write_slice_views,4_cts.odb,4_cts.sdc,placement,$(BUILD)/sf_slice/cts)
	touch $@

$(BUILD)/sf_slice/views.done: $(BUILD)/sf_slice/keys/views $(BUILD)/sf_slice/final.done
	$(call write_slice_views,6_final.odb,6_final.sdc,$(call results,sf_slice)/6_final.spef,$(BUILD)/sf_slice)
	touch $@

$(BUILD)/sf_core/floorplan.done: $(BUILD)/sf_slice/early_views.done

# ============================================================================
# Targets
# ============================================================================

.PHONY: synth-slice floorplan-slice place-slice repair-slice
synth-slice: $(BUILD)/sf_slice/synth.done
floorplan-slice: $(BUILD)/sf_slice/floorplan.done
repair-slice: $(BUILD)/sf_slice/place.done

place-slice: $(BUILD)/sf_slice/global_place.done
	$(call orfs,sf_slice) run RUN_SCRIPT=$(ROOT)/flow/scripts/check_place.tcl \
	  CHECK_DB=3_3_place_gp.odb CHECK_SDC=$(ROOT)/constraints/sf_slice_func.sdc \
	  RUN_LOG_NAME_STEM=check_place

.PHONY: cts-slice cts-views-slice grt-slice route-slice eco-slice swap-slice final-slice views-slice
cts-slice: $(BUILD)/sf_slice/cts.done
cts-views-slice: $(BUILD)/sf_slice/cts_views.done
grt-slice: $(BUILD)/sf_slice/grt.done
route-slice: $(BUILD)/sf_slice/route.done
eco-slice: $(BUILD)/sf_slice/eco.done
swap-slice: $(BUILD)/sf_slice/swap.done
final-slice: $(BUILD)/sf_slice/final.done
views-slice: $(BUILD)/sf_slice/views.done

.PHONY: cts-core grt-core route-core eco-core swap-core final-core
cts-core: $(BUILD)/sf_core/cts.done
grt-core: $(BUILD)/sf_core/grt.done
route-core: $(BUILD)/sf_core/route.done
eco-core: $(BUILD)/sf_core/eco.done
swap-core: $(BUILD)/sf_core/swap.done
final-core: $(BUILD)/sf_core/final.done

.PHONY: synth-core floorplan-core place-core repair-core
synth-core: $(BUILD)/sf_core/synth.done
floorplan-core: $(BUILD)/sf_core/floorplan.done
repair-core: $(BUILD)/sf_core/place.done

# The top is placed with the early views of the slice, so they are checked too
place-core: $(BUILD)/sf_core/global_place.done
	$(call orfs,sf_core,early) run RUN_SCRIPT=$(ROOT)/flow/scripts/check_place.tcl \
	  CHECK_DB=3_3_place_gp.odb CHECK_SDC=$(ROOT)/constraints/sf_core_func.sdc \
	  RUN_LOG_NAME_STEM=check_place

# Floorplan and scan targets on the placed database
CHECK_LEVEL ?= sf_slice
CHECK_DB    ?= $(BUILD)/$(CHECK_LEVEL)/global_place.odb

.PHONY: check-floorplan check-floorplan-core check-floorplan-fails check-floorplan-core-fails
check-floorplan:
	$(call orfs,$(CHECK_LEVEL)) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl \
	  CHECK_DB=$(CHECK_DB) RUN_LOG_NAME_STEM=check_floorplan

check-floorplan-core:
	$(MAKE) --no-print-directory check-floorplan CHECK_LEVEL=sf_core

# The top's branch must reject a north band crowded past its fill and an
# ingress pin outside its column.
check-floorplan-core-fails:
	@mkdir -p $(BUILD)/sf_core/logs
	$(call orfs,sf_core,early) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl \
	  CHECK_DB=$(BUILD)/sf_core/global_place.odb \
	  CHECK_DAMAGE=$(ROOT)/tests/cases/floorplan_core_damage.tcl RUN_LOG_NAME_STEM=check_floorplan_fails \
	  > $(BUILD)/sf_core/logs/check_floorplan_fails.log 2>&1; test $$? -ne 0
	grep '^FAIL utilization of north band' $(BUILD)/sf_core/logs/check_floorplan_fails.log
	grep '^FAIL pins in port columns' $(BUILD)/sf_core/logs/check_floorplan_fails.log

# The check must reject a slice with a turned SRAM, two SRAMs on one cut at
# the inner end, a pin in the wrong column, a plain flop and a far cell store
# flop at the west end, each for its own reason.
check-floorplan-fails:
	@mkdir -p $(BUILD)/sf_slice/logs
	$(call orfs,sf_slice) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl \
	  CHECK_DB=$(BUILD)/sf_slice/global_place.odb \
	  CHECK_DAMAGE=$(ROOT)/tests/cases/floorplan_damage.tcl RUN_LOG_NAME_STEM=check_floorplan_fails \
	  > $(BUILD)/sf_slice/logs/check_floorplan_fails.log 2>&1; test $$? -ne 0
	grep '^FAIL macro orientation' $(BUILD)/sf_slice/logs/check_floorplan_fails.log
	grep '^FAIL pins in port columns' $(BUILD)/sf_slice/logs/check_floorplan_fails.log
	grep '^FAIL every flop a scan flop' $(BUILD)/sf_slice/logs/check_floorplan_fails.log
	grep '^FAIL SRAM cuts within 60 % of the tracks' $(BUILD)/sf_slice/logs/check_floorplan_fails.log
	grep '^FAIL far-port logic at the inner end' $(BUILD)/sf_slice/logs/check_floorplan_fails.log

# ============================================================================
# Reports
# ============================================================================

# Timing, area and global-route congestion of the placed and repaired level
$(BUILD)/%/reports/place.rpt: $(BUILD)/%/place.done flow/scripts/report_place.tcl
	@mkdir -p $(@D)
	rm -f $(@D)/congestion.rpt
	touch $(@D)/congestion.rpt
	$(call orfs,$*) run RUN_SCRIPT=$(ROOT)/flow/scripts/report_place.tcl \
	  REPORT_DB=3_6_place_repair_timing.odb REPORT_SDC=3_place.sdc \
	  REPORT_FILE=$@.new REPORT_CONGESTION=$(@D)/congestion.rpt RUN_LOG_NAME_STEM=report_place \
	  > $(BUILD)/$*/logs/report_place.log 2>&1
	sed -n '/Final congestion report/,/^Total/p' $(BUILD)/$*/logs/report_place.log > $(@D)/route_layers.rpt
	grep -q '^Total' $(@D)/route_layers.rpt
	mv $@.new $@

# Pictures of cells and macros, and of the congested routing cells over them
$(BUILD)/%/reports/placed.png: $(BUILD)/%/reports/place.rpt flow/scripts/layout_boxes.tcl flow/scripts/draw_layout.py
	$(call orfs,$*) run RUN_SCRIPT=$(ROOT)/flow/scripts/layout_boxes.tcl \
	  LAYOUT_DB=$(call results,$*)/3_6_place_repair_timing.odb LAYOUT_BOXES=$(@D)/place.boxes \
	  RUN_LOG_NAME_STEM=layout_boxes > $(BUILD)/$*/logs/layout_boxes.log 2>&1
	$(PYTHON_EXE) flow/scripts/draw_layout.py $(@D)/place.boxes $@ 1600
	$(PYTHON_EXE) flow/scripts/draw_layout.py $(@D)/place.boxes $(@D)/congestion.png 1600 $(@D)/congestion.rpt

.PHONY: report-slice report-core
report-slice report-core: report-%: $(BUILD)/sf_%/reports/placed.png
	cat $(BUILD)/sf_$*/reports/place.rpt | sed -n '1,7p'
	tail -3 $(BUILD)/sf_$*/reports/route_layers.rpt

# ============================================================================
# Supply feed points for sign-off
# ============================================================================

# Written from the top's grid, which the floorplan builds
.PHONY: power-sources
power-sources: $(BUILD)/sf_core/floorplan.done
	chmod u+w signoff
	$(call orfs,sf_core,early) run RUN_SCRIPT=$(ROOT)/flow/scripts/power_sources.tcl \
	  SOURCES_DB=2_floorplan.odb SOURCES_FILE=$(ROOT)/signoff/sf_core_sources.toml \
	  RUN_LOG_NAME_STEM=power_sources > $(BUILD)/sf_core/logs/power_sources.log 2>&1

# ============================================================================
# Pictures of the routed levels
# ============================================================================

# Cells and macros of a level after global or detailed routing, with the
# overflowing routing cells of its global route over them
$(BUILD)/%/reports/grt.png: $(BUILD)/%/grt.done flow/scripts/layout_boxes.tcl flow/scripts/draw_layout.py
	@mkdir -p $(@D)
	$(call orfs,$*,$(call tree_views,$*)) run RUN_SCRIPT=$(ROOT)/flow/scripts/layout_boxes.tcl \
	  LAYOUT_DB=$(BUILD)/$*/grt.odb LAYOUT_BOXES=$(@D)/grt.boxes \
	  RUN_LOG_NAME_STEM=layout_boxes_grt > $(BUILD)/$*/logs/layout_boxes_grt.log 2>&1
	$(PYTHON_EXE) flow/scripts/draw_layout.py $(@D)/grt.boxes $@ 1600 \
	  $(BUILD)/$*/orfs/reports/asap7/$*/$(FLOW_VARIANT)/congestion.rpt

$(BUILD)/%/reports/routed.png: $(BUILD)/%/final.done flow/scripts/layout_boxes.tcl flow/scripts/draw_layout.py
	@mkdir -p $(@D)
	$(call orfs,$*) run RUN_SCRIPT=$(ROOT)/flow/scripts/layout_boxes.tcl \
	  LAYOUT_DB=$(BUILD)/$*/final.odb LAYOUT_BOXES=$(@D)/routed.boxes \
	  RUN_LOG_NAME_STEM=layout_boxes_routed > $(BUILD)/$*/logs/layout_boxes_routed.log 2>&1
	$(PYTHON_EXE) flow/scripts/draw_layout.py $(@D)/routed.boxes $@ 1600 \
	  $(BUILD)/$*/orfs/reports/asap7/$*/$(FLOW_VARIANT)/congestion.rpt

.PHONY: pictures-slice pictures-core
pictures-slice: $(BUILD)/sf_slice/reports/routed.png
pictures-core: $(BUILD)/sf_core/reports/grt.png $(BUILD)/sf_core/reports/routed.png

# ============================================================================
# Clock arrivals of the top after its tree
# ============================================================================

ARRIVAL_DB ?= $(BUILD)/sf_core/cts.odb

.PHONY: report-clock-arrivals
report-clock-arrivals:
	$(call orfs,sf_core) run RUN_SCRIPT=$(ROOT)/flow/scripts/report_clock_arrivals.tcl \
	  ARRIVAL_DB=$(ARRIVAL_DB) RUN_LOG_NAME_STEM=clock_arrivals FLOW_THREADS_sf_core=2 \
	  > $(BUILD)/sf_core/logs/clock_arrivals.log 2>&1
	sed -n '/^Registers /,/^dispatch /p' $(BUILD)/sf_core/logs/clock_arrivals.log

# ============================================================================
# Corridor demand of the top
# ============================================================================

# Any database of the top from placement on, by an absolute path or by a name
# in its results folder
CORRIDOR_DB ?= $(call results,sf_core)/3_place.odb

.PHONY: report-corridors
report-corridors: FLOW_THREADS_sf_core = 2
report-corridors:
	@mkdir -p $(BUILD)/sf_core/logs $(BUILD)/sf_core/reports
	rm -f $(BUILD)/sf_core/reports/corridors.rpt
	$(call orfs,sf_core) run RUN_SCRIPT=$(ROOT)/flow/scripts/report_corridors.tcl \
	  CORRIDOR_DB=$(CORRIDOR_DB) CORRIDOR_REPORT=$(BUILD)/sf_core/reports/corridors.rpt \
	  RUN_LOG_NAME_STEM=report_corridors > $(BUILD)/sf_core/logs/report_corridors.log 2>&1
	sed -n '/^Summary/,$$p' $(BUILD)/sf_core/reports/corridors.rpt
