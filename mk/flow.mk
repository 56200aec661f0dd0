# ============================================================================
# flow.mk  Implementation of both levels through placement
# ============================================================================

FLOW_THREADS ?= 8
FLOW_VARIANT ?= base
FLOW_TIMEOUT ?= 4h

# DFFHQx4 has no scan twin. The platform sets this list with '=', so it is
# given on the command line of every flow call.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

orfs = timeout $(FLOW_TIMEOUT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(DONT_USE)'
results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/$(FLOW_VARIANT)
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ROOT)/designs/$(1).json)

# Lines of one ruled section of a config.mk
config_section = awk -v title='\# $(2)' \
  'previous ~ /^\# =+$$/ && /^\# / { on = ($$0 == title) } { previous = $$0 } on' flow/$(1)/config.mk

# A key holds the hashes of a stage's inputs and is rewritten only when they
# change, because the checkout is laid anew each session and dates mean nothing.
define write_key
	@mkdir -p $(@D)
	@( cd $(ROOT) && $(1) ) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  echo "$(@F) inputs of $* changed:"; diff $@ $@.new 2>/dev/null | grep '^>' | head -5; mv $@.new $@; fi
endef

.PRECIOUS: $(BUILD)/%/keys/synth $(BUILD)/%/keys/floorplan $(BUILD)/%/keys/place
.PRECIOUS: $(BUILD)/%/synth.done $(BUILD)/%/floorplan.done
.PRECIOUS: $(BUILD)/%/global_place.done $(BUILD)/%/place.done

# ============================================================================
# Synthesis
# ============================================================================

$(BUILD)/%/keys/synth: FORCE
	$(call write_key, sha1sum $(call rtl_files,$*) constraints/$*_func.sdc \
	  flow/scripts/parasitics.tcl $(wildcard flow/$*/synth*.tcl); \
	  $(call config_section,$*,Design); $(call config_section,$*,Synthesis))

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

$(BUILD)/%/keys/floorplan: $(BUILD)/%/keys/synth FORCE
	$(call write_key, sha1sum $(BUILD)/$*/keys/synth; \
	  sha1sum flow/$*/macros.tcl flow/$*/pins.tcl flow/$*/pdn.tcl \
	  flow/scripts/scan_replace.tcl flow/scripts/pin_util.tcl $(views_$*); \
	  $(call config_section,$*,Floorplan))

$(BUILD)/%/floorplan.done: $(BUILD)/%/keys/floorplan $(BUILD)/%/synth.done
	$(call orfs,$*) do-1_synth do-floorplan > $(BUILD)/$*/logs/floorplan.log 2>&1
	cp $(call results,$*)/2_floorplan.odb $(BUILD)/$*/floorplan.odb
	touch $@

# ============================================================================
# Placement
# ============================================================================

$(BUILD)/%/keys/place: $(BUILD)/%/keys/floorplan FORCE
	$(call write_key, sha1sum $(BUILD)/$*/keys/floorplan; sha1sum flow/scripts/scan_stitch.tcl flow/scripts/post_global_place.tcl; \
	  $(call config_section,$*,Placement))

$(BUILD)/%/global_place.done: $(BUILD)/%/keys/place $(BUILD)/%/floorplan.done
	$(call orfs,$*) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  > $(BUILD)/$*/logs/global_place.log 2>&1
	cp $(call results,$*)/3_3_place_gp.odb $(BUILD)/$*/global_place.odb
	touch $@

$(BUILD)/%/place.done: $(BUILD)/%/global_place.done
	$(call orfs,$*) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  do-3_6_place_repair_timing > $(BUILD)/$*/logs/place.log 2>&1
	cp $(call results,$*)/3_6_place_repair_timing.odb $(BUILD)/$*/place.odb
	touch $@

# ============================================================================
# Slice views for the top
# ============================================================================

# The top reads the slice as a block, from an abstract of its placed database
# and one Liberty model per corner, each written in a session of its own. The
# globally placed slice has its final outline and pins, so the top can start
# from it while the slice is repaired.
views_sf_core := $(BUILD)/sf_slice/sf_slice.lef $(BUILD)/sf_slice/sf_slice_SS.lib \
                 $(BUILD)/sf_slice/sf_slice_TT.lib $(BUILD)/sf_slice/sf_slice_FF.lib

$(BUILD)/sf_core/keys/floorplan: $(BUILD)/sf_slice/views.done

$(BUILD)/sf_slice/views.done: $(BUILD)/sf_slice/global_place.done flow/scripts/write_views.tcl
	for corner in slow typical fast; do \
	  $(call orfs,sf_slice) run RUN_SCRIPT=$(ROOT)/flow/scripts/write_views.tcl \
	    CORNERS=$$corner VIEW_DB=3_3_place_gp.odb VIEW_SDC=2_floorplan.sdc \
	    VIEW_DIR=$(BUILD)/sf_slice RUN_LOG_NAME_STEM=views_$$corner \
	    > $(BUILD)/sf_slice/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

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

.PHONY: synth-core floorplan-core place-core repair-core
synth-core: $(BUILD)/sf_core/synth.done
floorplan-core: $(BUILD)/sf_core/floorplan.done
repair-core: $(BUILD)/sf_core/place.done

place-core: $(BUILD)/sf_core/global_place.done
	$(call orfs,sf_core) run RUN_SCRIPT=$(ROOT)/flow/scripts/check_place.tcl \
	  CHECK_DB=3_3_place_gp.odb CHECK_SDC=$(ROOT)/constraints/sf_core_func.sdc \
	  RUN_LOG_NAME_STEM=check_place

# Floorplan and scan targets on the placed database
CHECK_LEVEL ?= sf_slice
CHECK_DB    ?= $(BUILD)/$(CHECK_LEVEL)/global_place.odb

.PHONY: check-floorplan check-floorplan-core check-floorplan-fails
check-floorplan:
	$(call orfs,$(CHECK_LEVEL)) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl \
	  CHECK_DB=$(CHECK_DB) RUN_LOG_NAME_STEM=check_floorplan

check-floorplan-core:
	$(MAKE) --no-print-directory check-floorplan CHECK_LEVEL=sf_core

# The check must reject a slice with a turned SRAM, a pin in the wrong column
# and a plain flop, each for its own reason.
check-floorplan-fails:
	@mkdir -p $(BUILD)/sf_slice/logs
	$(call orfs,sf_slice) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl \
	  CHECK_DB=$(BUILD)/sf_slice/global_place.odb \
	  CHECK_DAMAGE=$(ROOT)/tests/cases/floorplan_damage.tcl RUN_LOG_NAME_STEM=check_floorplan_fails \
	  > $(BUILD)/sf_slice/logs/check_floorplan_fails.log 2>&1; test $$? -ne 0
	grep '^FAIL macro orientation' $(BUILD)/sf_slice/logs/check_floorplan_fails.log
	grep '^FAIL pins in port columns' $(BUILD)/sf_slice/logs/check_floorplan_fails.log
	grep '^FAIL every flop a scan flop' $(BUILD)/sf_slice/logs/check_floorplan_fails.log

# ============================================================================
# Reports
# ============================================================================

# Timing, area and global-route congestion of the placed and repaired level
.PHONY: report-slice report-core
report-slice report-core: report-%: $(BUILD)/sf_%/place.done
	@mkdir -p $(BUILD)/sf_$*/reports
	$(call orfs,sf_$*) run RUN_SCRIPT=$(ROOT)/flow/scripts/report_place.tcl \
	  REPORT_DB=3_6_place_repair_timing.odb REPORT_SDC=3_place.sdc REPORT_ROUTE=1 \
	  REPORT_FILE=$(BUILD)/sf_$*/reports/place.rpt RUN_LOG_NAME_STEM=report_place \
	  > $(BUILD)/sf_$*/logs/report_place.log 2>&1
	head -6 $(BUILD)/sf_$*/reports/place.rpt
