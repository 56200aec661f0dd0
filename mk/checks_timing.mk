# ============================================================================
# checks_timing.mk  Flat timing and clock levels of both levels
# ============================================================================

FLAT_DIR     ?= $(BUILD)/flat
FLAT_TIMEOUT ?= 30m
FLAT_HOOK    ?=

# Routed netlists and parasitics of each level, from the flow by default.
# FLAT_FROM=signoff takes those of the last sign-off runs instead.
FLAT_FROM ?= flow
ifeq ($(FLAT_FROM),signoff)
FLAT_SLICE_NETLIST ?= $(BUILD)/signoff/sf_slice/layout/final.v
FLAT_CORE_NETLIST  ?= $(BUILD)/signoff/sf_core/layout/final.v
# signoff names its extractions by corner: SS and FF
flat_spef_slow := SS
flat_spef_fast := FF
flat_spef = $(BUILD)/signoff/$(1)/parasitics/$(flat_spef_$(2)).spef
else
FLAT_SLICE_NETLIST ?= $(BUILD)/sf_slice/final.v
FLAT_CORE_NETLIST  ?= $(BUILD)/sf_core/final.v
# ASAP7 has one set of wire parasitics, so the flow's single extraction
# serves both corners where no file of the corner exists.
flat_spef = $(firstword $(wildcard $(BUILD)/$(1)/final_$(2).spef) $(BUILD)/$(1)/final.spef)
endif
FLAT_SLICE_SPEF_slow ?= $(call flat_spef,sf_slice,slow)
FLAT_SLICE_SPEF_fast ?= $(call flat_spef,sf_slice,fast)
FLAT_CORE_SPEF_slow  ?= $(call flat_spef,sf_core,slow)
FLAT_CORE_SPEF_fast  ?= $(call flat_spef,sf_core,fast)

# Standard cells of the flow's threshold voltages and both SRAMs, as the
# platform lists them for the top
flat_libraries_slow := WC
flat_libraries_fast := BC

$(FLAT_DIR)/libraries_%.txt: $(ROOT)/flow/sf_core/config.mk
	@mkdir -p $(@D)
	MAKEFLAGS= make --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(ROOT)/flow/sf_core/config.mk WORK_HOME=$(FLAT_DIR)/orfs \
	  print-$(flat_libraries_$*)_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
	  | sed 's/^[^:]*: //' | tr ' ' '\n' | grep . > $@.new
	mv $@.new $@

# One sta session: script, mode, corner, output folder, hook
flat_sta = mkdir -p $(4) && \
  FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(4) FLAT_HOOK=$(5) \
  FLAT_LIBS="$$(cat $(FLAT_DIR)/libraries_$(3).txt)" \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_CORE_NETLIST=$(FLAT_CORE_NETLIST) \
  FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(3)) FLAT_CORE_SPEF=$(FLAT_CORE_SPEF_$(3)) \
  FLAT_SDC=$(ROOT)/constraints/sf_core_$(2).sdc FLAT_SPEC=$(ROOT)/doc/specification.rst \
  timeout $(FLAT_TIMEOUT) sta -no_splash -threads 1 -exit $(ROOT)/scripts/$(1) > $(4)/sta.log 2>&1

# ============================================================================
# Flat timing
# ============================================================================

flat_runs := func_slow func_fast shift_slow shift_fast

# A run that ends early leaves its placeholder line, so the summary shows it.
$(FLAT_DIR)/timing/%/summary.line: FORCE $(FLAT_DIR)/libraries_slow.txt $(FLAT_DIR)/libraries_fast.txt
	@mkdir -p $(@D)
	echo "$(subst _, ,$*)  no result, see $(@D)/sta.log  FAIL" > $@
	$(call flat_sta,flat_timing.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D),$(FLAT_HOOK)); \
	  status=$$?; grep -E '^(PASS|FAIL)' $(@D)/sta.log; exit $$status

.PHONY: flat-timing
flat-timing: $(FLAT_DIR)/libraries_slow.txt $(FLAT_DIR)/libraries_fast.txt
	rm -rf $(FLAT_DIR)/timing
	$(MAKE) --no-print-directory -k -j4 $(foreach run,$(flat_runs),$(FLAT_DIR)/timing/$(run)/summary.line); \
	  status=$$?; ( printf '%-6s %-6s  %9s %12s %9s %9s  %9s %12s %9s %9s\n' Mode Corner \
	    'Setup WNS' TNS Violating Boundary 'Hold WNS' TNS Violating Boundary; \
	  cat $(foreach run,$(flat_runs),$(FLAT_DIR)/timing/$(run)/summary.line) ) > $(FLAT_DIR)/summary.txt; \
	  cat $(FLAT_DIR)/summary.txt; exit $$status

# ============================================================================
# Clock levels
# ============================================================================

.PHONY: check-clock-levels
check-clock-levels: $(FLAT_DIR)/libraries_slow.txt
	$(call flat_sta,clock_levels.tcl,func,slow,$(FLAT_DIR)/clock_levels,$(FLAT_HOOK)); \
	  status=$$?; sed -n '/^Clock arrival/,$$p' $(FLAT_DIR)/clock_levels/sta.log; exit $$status

# ============================================================================
# Bad inputs
# ============================================================================

# Each case must fail its check for the expected reason. The cases run in
# parallel: u_slice2 clocked 300 ps late, the parasitics of one slice left
# out, and the SPEF of the slice missing at every corner. The design's own
# misses can be worse than those that the late clock causes, so that case is
# judged against a reference run of the same netlists without the hook: hold
# into u_slice2 must lose and hold out of it gain at least 200 ps, and the
# mean skew of the register pairs into it must rise and out of it fall by as
# much.
flat_cases := $(FLAT_DIR)/cases

# Figure of an INFO line: log, text between "INFO " and ":"
info_figure = sed -n 's/^INFO $(2): \([-+0-9.]*\) ps.*/\1/p' $(1)
# Test that figure B minus figure A is at least D: A, B, D, what
shift_test = a=$$($(1)); b=$$($(2)); echo "$(4): $$a -> $$b ps"; \
  test -n "$$a" && test -n "$$b" && awk -v a="$$a" -v b="$$b" -v d=$(3) 'BEGIN { exit !(b - a >= d) }'

.PHONY: flat-timing-fails
flat-timing-fails: $(FLAT_DIR)/libraries_slow.txt
	rm -rf $(flat_cases)/reference $(flat_cases)/late_clock $(flat_cases)/no_spef $(flat_cases)/missing
	( $(call flat_sta,flat_timing.tcl,func,slow,$(flat_cases)/reference,); \
	  echo $$? > $(flat_cases)/reference/status ) & \
	( $(call flat_sta,flat_timing.tcl,func,slow,$(flat_cases)/late_clock,$(ROOT)/tests/cases/flat_late_slice_clock.tcl); \
	  echo $$? > $(flat_cases)/late_clock/status ) & \
	( $(call flat_sta,flat_timing.tcl,func,slow,$(flat_cases)/no_spef,$(ROOT)/tests/cases/flat_drop_slice_spef.tcl); \
	  echo $$? > $(flat_cases)/no_spef/status ) & \
	( mkdir -p $(flat_cases)/missing; $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(flat_cases)/missing \
	  FLAT_SLICE_SPEF_slow=$(flat_cases)/lost.spef FLAT_SLICE_SPEF_fast=$(flat_cases)/lost.spef \
	  > $(flat_cases)/missing/make.log 2>&1; echo $$? > $(flat_cases)/missing/status ) & \
	wait
	test "$$(cat $(flat_cases)/late_clock/status)" -ne 0
	grep '^FAIL hold func slow' $(flat_cases)/late_clock/sta.log
	$(call shift_test,$(call info_figure,$(flat_cases)/late_clock/sta.log,hold into u_slice2),\
	  $(call info_figure,$(flat_cases)/reference/sta.log,hold into u_slice2),200,hold into u_slice2 (late clock -> reference))
	$(call shift_test,$(call info_figure,$(flat_cases)/reference/sta.log,hold out of u_slice2),\
	  $(call info_figure,$(flat_cases)/late_clock/sta.log,hold out of u_slice2),200,hold out of u_slice2 (reference -> late clock))
	test "$$(cat $(flat_cases)/no_spef/status)" -ne 0
	grep '^FAIL parasitics' $(flat_cases)/no_spef/sta.log
	test "$$(cat $(flat_cases)/missing/status)" -ne 0
	grep '^FAIL inputs: 1 missing' $(flat_cases)/missing/timing/shift_fast/sta.log
	grep -c 'no result' $(flat_cases)/missing/summary.txt | grep -qx 4

# The late slice clock must break the equal arrival at the slice pins, name
# u_slice2 there, and move the mean skew of the pairs across its pins against
# a reference run.
.PHONY: check-clock-levels-fails
check-clock-levels-fails: $(FLAT_DIR)/libraries_slow.txt
	rm -rf $(flat_cases)/clock_levels $(flat_cases)/clock_levels_reference
	( $(call flat_sta,clock_levels.tcl,func,slow,$(flat_cases)/clock_levels_reference,) ) & \
	( $(call flat_sta,clock_levels.tcl,func,slow,$(flat_cases)/clock_levels,$(ROOT)/tests/cases/flat_late_slice_clock.tcl); \
	  echo $$? > $(flat_cases)/clock_levels/status ) & \
	wait
	test "$$(cat $(flat_cases)/clock_levels/status)" -ne 0
	grep '^FAIL slice clock pins: .* to u_slice2 at' $(flat_cases)/clock_levels/sta.log
	$(call shift_test,$(call info_figure,$(flat_cases)/clock_levels_reference/sta.log,mean skew into u_slice2),\
	  $(call info_figure,$(flat_cases)/clock_levels/sta.log,mean skew into u_slice2),200,mean skew into u_slice2 (reference -> late clock))
	$(call shift_test,$(call info_figure,$(flat_cases)/clock_levels/sta.log,mean skew out of u_slice2),\
	  $(call info_figure,$(flat_cases)/clock_levels_reference/sta.log,mean skew out of u_slice2),200,mean skew out of u_slice2 (late clock -> reference))
