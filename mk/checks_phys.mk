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
$(PHYS_TARGETS): FLOW_THREADS = 4
$(PHYS_TARGETS): FLOW_TIMEOUT = 30m

.PHONY: checks-phys $(PHYS_TARGETS) check-ir-sum check-ir-sum-fails
checks-phys: check-phys check-bus-plan check-ir-sum

# ============================================================================
# SLVT share, utilization and channel widths
# ============================================================================

check-phys:
	$(call phys_run,check_phys,check_phys,$(PHYS_DB),$(PHYS_SLICE_DB))

# SLVT twins at the top, the south band moved north and a wide channel
check-phys-fails:
	@mkdir -p $(PHYS_OUT)
	$(call phys_run,check_phys,check_phys_fails,$(PHYS_FAIL_DB),$(PHYS_FAIL_SLICE_DB)) \
	  CHECK_DAMAGE=$(ROOT)/tests/cases/phys_damage.tcl > $(PHYS_OUT)/check_phys_fails.log 2>&1; \
	  test $$? -ne 0
	grep '^FAIL SLVT share: .*; sf_core at' $(PHYS_OUT)/check_phys_fails.log
	grep '^FAIL utilization: .*; north band at' $(PHYS_OUT)/check_phys_fails.log
	grep '^FAIL channel widths: .*; u_slice2/u_slice3 10.320 um' $(PHYS_OUT)/check_phys_fails.log

# ============================================================================
# Bus plan on the routed top
# ============================================================================

check-bus-plan:
	$(call phys_run,check_bus_plan,check_bus_plan,$(PHYS_DB),$(PHYS_SLICE_DB))

# An M5 wire across a slice, a top cell on one, a station and a feedthrough.
# The routed top is damaged, so that no other fault can hide these.
check-bus-plan-fails:
	@mkdir -p $(PHYS_OUT)
	$(call phys_run,check_bus_plan,check_bus_plan_fails,$(PHYS_DB),$(PHYS_SLICE_DB)) \
	  CHECK_DAMAGE=$(ROOT)/tests/cases/bus_plan_damage.tcl > $(PHYS_OUT)/check_bus_plan_fails.log 2>&1; \
	  test $$? -ne 0
	grep '^  problem: top wires over the slices on M7 only: .* on M5 over u_slice1' $(PHYS_OUT)/check_bus_plan_fails.log
	grep '^  problem: no top cell inside a slice: .*stray_buffer inside u_slice2' $(PHYS_OUT)/check_bus_plan_fails.log
	grep '^  problem: no feedthrough in sf_slice: wr_valid\[0\] to lock_expired' $(PHYS_OUT)/check_bus_plan_fails.log
	grep '^  problem: column registers at the slice pins: u_slice0/ack_ok\[5\] behind 1 station' \
	  $(PHYS_OUT)/check_bus_plan_fails.log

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
