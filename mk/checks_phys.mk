# ============================================================================
# checks_phys.mk  Physical targets that the sign-off does not measure
# ============================================================================

PHYS_DB         ?= $(BUILD)/sf_core/final.odb
PHYS_SLICE_DB   ?= $(BUILD)/sf_slice/final.odb
IR_TOP_REPORT   ?= $(BUILD)/signoff/sf_core/report.json
IR_SLICE_REPORT ?= $(BUILD)/signoff/sf_slice/report.json

# The damaged copies need no routing, so they start from the placed levels
PHYS_FAIL_DB       ?= $(BUILD)/sf_core/global_place.odb
PHYS_FAIL_SLICE_DB ?= $(BUILD)/sf_slice/global_place.odb

PHYS_OUT := $(BUILD)/phys

phys_run = $(call orfs,sf_core) WORK_HOME=$(PHYS_OUT)/orfs run \
  RUN_SCRIPT=$(ROOT)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) CHECK_DB=$(3) CHECK_SLICE_DB=$(4)

PHYS_TARGETS := check-phys check-phys-fails check-bus-plan check-bus-plan-fails
# The top's own thread count in flow.mk comes first in orfs, so it is set here
# as well, or these sessions would take the 12 threads of its routing.
$(PHYS_TARGETS): FLOW_THREADS = 4
$(PHYS_TARGETS): FLOW_THREADS_sf_core = 4
$(PHYS_TARGETS): FLOW_TIMEOUT = 30m

.PHONY: checks-phys $(PHYS_TARGETS) check-ir-sum check-ir-sum-fails check-scan-in-gate-fails
checks-phys: check-phys check-lanes check-bus-plan check-ir-sum

# ============================================================================
# SLVT share, utilization and channel widths
# ============================================================================

check-phys:
	$(call phys_run,check_phys,check_phys,$(PHYS_DB),$(PHYS_SLICE_DB))

# SLVT twins at the top, the south band moved north and a wide row channel
check-phys-fails:
	@mkdir -p $(PHYS_OUT)
	$(call phys_run,check_phys,check_phys_fails,$(PHYS_FAIL_DB),$(PHYS_FAIL_SLICE_DB)) \
	  CHECK_DAMAGE=$(ROOT)/tests/cases/phys_damage.tcl > $(PHYS_OUT)/check_phys_fails.log 2>&1; \
	  test $$? -ne 0
	grep '^FAIL SLVT share: .*; sf_core at' $(PHYS_OUT)/check_phys_fails.log
	grep '^FAIL utilization: .*; north band at' $(PHYS_OUT)/check_phys_fails.log
	grep '^FAIL channel widths: .*; row channel u_slice0/u_slice2 [0-9.]* um' $(PHYS_OUT)/check_phys_fails.log

# ============================================================================
# Bus plan of both levels
# ============================================================================

check-bus-plan:
	$(call phys_run,check_bus_plan,check_bus_plan,$(PHYS_DB),$(PHYS_SLICE_DB))

# Wires off their layers over two slices, in the middle channel and in the
# south band, one outside its column, a lane removed, and stations on a lane
# in the top and inside the slice. The routed levels are damaged, so that no
# other fault can hide these.
BUS_PLAN_FAILS_LOG := $(PHYS_OUT)/check_bus_plan_fails.log

check-bus-plan-fails:
	@mkdir -p $(PHYS_OUT)
	$(call phys_run,check_bus_plan,check_bus_plan_fails,$(PHYS_DB),$(PHYS_SLICE_DB)) \
	  CHECK_DAMAGE=$(ROOT)/tests/cases/bus_plan_damage.tcl > $(BUS_PLAN_FAILS_LOG) 2>&1; test $$? -ne 0
	grep '^  problem: layers of the control buses: .* on M5 over u_slice1 at' $(BUS_PLAN_FAILS_LOG)
	grep '^  problem: layers of the column buses: .* on M5 over u_slice0 at' $(BUS_PLAN_FAILS_LOG)
	grep '^  problem: layers of the column buses: .* on M7 over u_slice3 outside column 12 at' $(BUS_PLAN_FAILS_LOG)
	grep '^  problem: layers of the lanes in the middle channel: .* on M3 at' $(BUS_PLAN_FAILS_LOG)
	grep '^  problem: layers of the egress pieces: .* lengthwise on M7 at' $(BUS_PLAN_FAILS_LOG)
	grep '^  problem: lanes, dispatch: u_slice2/fwd_dsp_tag\[13\] has no net in sf_core' $(BUS_PLAN_FAILS_LOG)
	grep '^  problem: lanes, ingress beat: u_slice1/fwd_wr_data\[40\] behind 1 station' $(BUS_PLAN_FAILS_LOG)
	grep '^  problem: lanes, acknowledge: sf_slice far_ack\[3\] behind 1 station' $(BUS_PLAN_FAILS_LOG)
	grep '^  problem: feedthroughs in sf_slice: far_ack\[3\] to pass_ack\[3\] is no feedthrough' \
	  $(BUS_PLAN_FAILS_LOG)

# ============================================================================
# Lanes between mirrored slices
# ============================================================================

# Lists every net between the facing edges of the two slices of a row and
# judges each as a swap of two neighbouring tracks from an output to an input
# of another name. Any placed or routed top database serves.
LANES_DB ?= $(BUILD)/sf_core/global_place.odb

lanes_run = CHECK_DB=$(1) LANES_REPORT=$(PHYS_OUT)/$(2).rpt $(3) \
  timeout 10m openroad -exit -no_init -threads 1 $(ROOT)/scripts/check_lanes.tcl

.PHONY: check-lanes check-lanes-fails
check-lanes:
	@mkdir -p $(PHYS_OUT)
	$(call lanes_run,$(LANES_DB),lanes) > $(PHYS_OUT)/check_lanes.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|  problem|check_lanes)' $(PHYS_OUT)/check_lanes.log | head -40; exit $$status

# Two lanes with their far ends swapped, and a lane joined straight across
# to the same pin of the mirror, which also leaves a far pin without a lane
check-lanes-fails:
	@mkdir -p $(PHYS_OUT)
	$(call lanes_run,$(LANES_DB),lanes_fails,CHECK_DAMAGE=$(ROOT)/tests/cases/lanes_damage.tcl) \
	  > $(PHYS_OUT)/check_lanes_fails.log 2>&1; test $$? -ne 0
	grep '^  problem: lane nets: .* not on neighbouring tracks, u_slice0/fwd_wr_data\[0\] and u_slice1/far_wr_data\[96\]' \
	  $(PHYS_OUT)/check_lanes_fails.log
	grep '^  problem: lane nets: .* two pins of the same name, u_slice2/fwd_ack_ok\[2\] and u_slice3/fwd_ack_ok\[2\]' \
	  $(PHYS_OUT)/check_lanes_fails.log
	grep '^  problem: lane nets: .* two outputs, u_slice2/fwd_ack_ok\[2\]' $(PHYS_OUT)/check_lanes_fails.log
	grep '^  problem: lane pins: u_slice3/far_ack_ok\[5\] (no net) is not on a lane net' \
	  $(PHYS_OUT)/check_lanes_fails.log

# ============================================================================
# IR drop of both levels
# ============================================================================

check-ir-sum:
	cd $(ROOT) && timeout 10m python3 scripts/ir_sum.py $(IR_TOP_REPORT) $(IR_SLICE_REPORT)

# A sum over the limit, and a slice whose drop was not measured
check-ir-sum-fails:
	@mkdir -p $(PHYS_OUT)
	cd $(ROOT) && timeout 10m python3 scripts/ir_sum.py tests/cases/ir_core_report.json \
	  tests/cases/ir_slice_report.json > $(PHYS_OUT)/ir_sum_over.log 2>&1; test $$? -ne 0
	grep '^FAIL IR drop over both levels: .*; VDD over by' $(PHYS_OUT)/ir_sum_over.log
	cd $(ROOT) && timeout 10m python3 scripts/ir_sum.py tests/cases/ir_core_report.json \
	  tests/cases/ir_slice_error.json > $(PHYS_OUT)/ir_sum_missing.log 2>&1; test $$? -ne 0
	grep '^FAIL IR drop over both levels: cannot add; sf_slice VDD' $(PHYS_OUT)/ir_sum_missing.log

# ============================================================================
# Top drc markers over the slices' SRAMs
# ============================================================================

# Stands in for the top's drc item rule/M4.W.3, which counts the slices'
# SRAM-pin via enclosures as bare M4 because the slice GDS holds the SRAMs as
# empty cells (specification section 15.5).
NESTED_VIOLATIONS ?= $(BUILD)/signoff/sf_core/drc/violations.txt
NESTED_GDS        ?= $(BUILD)/sf_core/final.gds
NESTED_LEF        ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef

.PHONY: check-nested-boxes check-nested-boxes-fails
check-nested-boxes:
	cd $(ROOT) && timeout 10m $(PYTHON_EXE) scripts/check_nested_boxes.py $(NESTED_VIOLATIONS) \
	  $(NESTED_GDS) $(NESTED_LEF)

# One marker in the north band, where no SRAM stands
check-nested-boxes-fails:
	@mkdir -p $(PHYS_OUT)
	cat $(NESTED_VIOLATIONS) tests/cases/nested_boxes_marker.txt > $(PHYS_OUT)/nested_boxes_bad.txt
	cd $(ROOT) && timeout 10m $(PYTHON_EXE) scripts/check_nested_boxes.py $(PHYS_OUT)/nested_boxes_bad.txt \
	  $(NESTED_GDS) $(NESTED_LEF) > $(PHYS_OUT)/nested_boxes_fails.log 2>&1; test $$? -ne 0
	grep '^FAIL nested boxes: 1 markers outside .*: M4.W.3 at (100.000, 135.000)$$' $(PHYS_OUT)/nested_boxes_fails.log

# ============================================================================
# Slice scan inputs behind their scan_en gates
# ============================================================================

# The placement step of the top stops when a slice scan_in pin hangs on its
# port's net. A placed top must pass the check as it is, and stop once one pin
# is moved onto the port.
check-scan-in-gate-fails:
	@mkdir -p $(PHYS_OUT)
	CHECK_DB=$(PHYS_FAIL_DB) CHECK_SCRIPT=$(ROOT)/flow/sf_core/post_global_place.tcl \
	  timeout 10m openroad -exit -no_init -threads 1 $(ROOT)/tests/cases/slice_scan_in_ungated.tcl \
	  > $(PHYS_OUT)/scan_in_gate_fails.log 2>&1; test $$? -ne 0
	grep -A1 '^undamaged:' $(PHYS_OUT)/scan_in_gate_fails.log | grep 'FLW-0989.*16 slice scan_in pins are gated'
	grep '^\[ERROR FLW-0987\] u_slice0/scan_in\[0\] hangs on .* without the scan_en gate' \
	  $(PHYS_OUT)/scan_in_gate_fails.log

# ============================================================================
# Pin trace of a routed level
# ============================================================================

# Stands in for the top's layout-versus-schematic check: the metal of the GDS
# is traced from every pin of the routed database, with the slices and SRAMs
# as black boxes made of their abstracts' pin shapes. A net whose pins land on
# more than one piece of metal is open, a piece of metal that holds pins of
# more than one net is a short.
PYTHON_EXE  ?= python3
TRACE_LEVEL ?= sf_core
TRACE_OUT   := $(BUILD)/trace/$(TRACE_LEVEL)

trace_probes = PROBE_DB=$(BUILD)/$(TRACE_LEVEL)/final.odb PROBE_FILE=$(TRACE_OUT)/probes.tsv \
  timeout 30m openroad -exit -no_init -threads 1 $(ROOT)/scripts/pin_probes.tcl \
  > $(TRACE_OUT)/probes.log 2>&1
trace_run = timeout 2h $(PYTHON_EXE) $(ROOT)/scripts/trace_pins.py $(BUILD)/$(TRACE_LEVEL)/final.gds \
  $(TRACE_OUT)/probes.tsv --top $(TRACE_LEVEL) --report $(TRACE_OUT)/$(1).rpt $(2) > $(TRACE_OUT)/$(1).log 2>&1

.PHONY: check-trace check-trace-fails
check-trace:
	@mkdir -p $(TRACE_OUT)
	$(trace_probes)
	$(call trace_run,trace); status=$$?; cat $(TRACE_OUT)/trace.log; exit $$status

# The damaged layout must show a net open that was not open, and a short that
# holds both bridged pin nets, against the same level traced as it is. The
# damage picks nets that the first trace found whole and apart.
check-trace-fails:
	@mkdir -p $(TRACE_OUT)
	$(trace_probes)
	$(call trace_run,reference) || true
	grep -E '^(PASS|FAIL) pin trace: [0-9]+ pins' $(TRACE_OUT)/reference.log
	TRACE_REFERENCE=$(TRACE_OUT)/reference.rpt \
	  $(call trace_run,damaged,--hook $(ROOT)/tests/cases/trace_damage.py); test $$? -ne 0
	grep '^FAIL pin trace: [0-9]* pins' $(TRACE_OUT)/damaged.log
	comm -13 <(grep '^open' $(TRACE_OUT)/reference.rpt | sort) \
	  <(grep '^open' $(TRACE_OUT)/damaged.rpt | sort) | grep '^open'
	set -- $$(sed -n 's/^damage: bridge \(\S*\) \(\S*\) on .*/\1 \2/p' $(TRACE_OUT)/damaged.log); \
	  test $$# -eq 2 && NET_A="$$1" NET_B="$$2" awk '$$1 == "short" { a = 0; b = 0; \
	    for (i = 4; i <= NF; i++) { a = a || $$i == ENVIRON["NET_A"]; b = b || $$i == ENVIRON["NET_B"] } \
	    if (a && b) { print; found = 1 } } END { exit !found }' $(TRACE_OUT)/damaged.rpt
