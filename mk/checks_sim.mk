# ============================================================================
# checks_sim.mk  Scan shift, four-state and loop checks on netlists
# ============================================================================

SIM_BUILD := $(BUILD)/sim

# The routed netlists of both levels. Before routing, 'make sim-dev-netlists'
# writes netlists of the placed databases, and the checks take them with
# SIM_NETLISTS=$(BUILD)/sim/dev.
SIM_NETLISTS      ?=
SIM_CORE_NETLIST  ?= $(if $(SIM_NETLISTS),$(SIM_NETLISTS)/sf_core.v,$(BUILD)/sf_core/final.v)
SIM_SLICE_NETLIST ?= $(if $(SIM_NETLISTS),$(SIM_NETLISTS)/sf_slice.v,$(BUILD)/sf_slice/final.v)

SIM_CELLS  := $(SIM_BUILD)/cells.v
SIM_MODELS := $(SIM_CELLS) tb/sf_icg_cell_model.sv tb/sf_icg_x4_cell_model.sv tb/macros/fakeram7_128x64.sv tb/macros/fakeram_256x64.sv
SIM_CASES  := $(SIM_BUILD)/cases

# ============================================================================
# Cell models and development netlists
# ============================================================================

$(SIM_CELLS): scripts/sim_cells.py
	@mkdir -p $(@D)
	cd $(ROOT) && timeout 300 python3 scripts/sim_cells.py $@

SIM_DEV_SLICE_DB ?= $(BUILD)/sf_slice/place.odb
SIM_DEV_CORE_DB  ?= $(BUILD)/sf_core/global_place.odb

.PHONY: sim-dev-netlists
sim-dev-netlists:
	@mkdir -p $(SIM_BUILD)/dev
	test -s $(SIM_DEV_SLICE_DB)
	test -s $(SIM_DEV_CORE_DB)
	cd $(ROOT) && NETLIST_DB=$(SIM_DEV_SLICE_DB) NETLIST_FILE=$(SIM_BUILD)/dev/sf_slice.v \
	  timeout 900 openroad -exit -no_splash scripts/write_netlist.tcl > $(SIM_BUILD)/dev/sf_slice.log 2>&1
	cd $(ROOT) && NETLIST_DB=$(SIM_DEV_CORE_DB) NETLIST_FILE=$(SIM_BUILD)/dev/sf_core.v \
	  timeout 900 openroad -exit -no_splash scripts/write_netlist.tcl > $(SIM_BUILD)/dev/sf_core.log 2>&1

# ============================================================================
# Scan shift through every chain
# ============================================================================

.PHONY: check-scan-shift check-scan-shift-fails
check-scan-shift: $(SIM_CELLS)
	cd $(ROOT) && scripts/check_scan_shift.sh $(SIM_CORE_NETLIST) $(SIM_SLICE_NETLIST) $(SIM_CELLS) $(SIM_BUILD)/scan

# Chain 3 of the top, cut in its middle flop, must be named by the tracer
# and by the simulation.
check-scan-shift-fails: $(SIM_CELLS)
	@mkdir -p $(SIM_CASES)
	cd $(ROOT) && timeout 600 python3 tests/cases/break_scan_chain.py --chain 3 \
	  --core $(SIM_CORE_NETLIST) --slice $(SIM_SLICE_NETLIST) --models $(SIM_MODELS) \
	  --output $(SIM_CASES)/sf_core_broken_chain.v
	cd $(ROOT) && scripts/check_scan_shift.sh $(SIM_CASES)/sf_core_broken_chain.v $(SIM_SLICE_NETLIST) \
	  $(SIM_CELLS) $(SIM_BUILD)/scan_broken > $(SIM_CASES)/scan_shift_fails.log 2>&1; test $$? -ne 0
	grep '^FAIL scan shift: broken: chain 3 .*; mismatch: chain 3$$' $(SIM_CASES)/scan_shift_fails.log

# ============================================================================
# Four-state control outputs after reset
# ============================================================================

.PHONY: check-four-state check-four-state-fails
check-four-state: $(SIM_CELLS)
	cd $(ROOT) && scripts/check_four_state.sh $(SIM_CORE_NETLIST) $(SIM_SLICE_NETLIST) $(SIM_CELLS) \
	  $(SIM_BUILD)/four_state

# The register of ing_ready[5] loads its own output, so it never leaves X.
check-four-state-fails: $(SIM_CELLS)
	@mkdir -p $(SIM_CASES)
	cd $(ROOT) && timeout 600 python3 tests/cases/unreset_control_output.py --port 'ing_ready[5]' \
	  --core $(SIM_CORE_NETLIST) --slice $(SIM_SLICE_NETLIST) --models $(SIM_MODELS) \
	  --output $(SIM_CASES)/sf_core_unreset_output.v
	cd $(ROOT) && scripts/check_four_state.sh $(SIM_CASES)/sf_core_unreset_output.v $(SIM_SLICE_NETLIST) \
	  $(SIM_CELLS) $(SIM_BUILD)/four_state_unreset > $(SIM_CASES)/four_state_fails.log 2>&1; test $$? -ne 0
	grep '^unknown  ing_ready\[5\] ' $(SIM_CASES)/four_state_fails.log
	grep '^FAIL four-state: ' $(SIM_CASES)/four_state_fails.log

# ============================================================================
# Loop latency on the netlists
# ============================================================================

LOOP_LIMIT := 16

.PHONY: check-loop-netlist check-loop-netlist-fails
check-loop-netlist: $(SIM_CELLS)
	cd $(ROOT) && LOOP_LIMIT=$(LOOP_LIMIT) scripts/check_loop_netlist.sh $(SIM_CORE_NETLIST) $(SIM_SLICE_NETLIST) \
	  $(SIM_CELLS) $(SIM_BUILD)/loop

# A workload log over the limit and one without the figure must both fail.
check-loop-netlist-fails:
	@mkdir -p $(SIM_CASES)
	cd $(ROOT) && python3 scripts/loop_figure.py tests/cases/loop_over_limit.txt $(LOOP_LIMIT) \
	  > $(SIM_CASES)/loop_over_limit.out; test $$? -eq 1
	grep '^FAIL loop on netlist: 17 cycles, limit 16$$' $(SIM_CASES)/loop_over_limit.out
	cd $(ROOT) && python3 scripts/loop_figure.py tests/cases/loop_missing.txt $(LOOP_LIMIT) \
	  > $(SIM_CASES)/loop_missing.out; test $$? -eq 1
	grep '^FAIL loop on netlist: 0 loop_cycles lines' $(SIM_CASES)/loop_missing.out

# ============================================================================
# All three
# ============================================================================

.PHONY: check-sim check-sim-fails
# Each check runs even when one before it fails.
check-sim:
	$(MAKE) --no-print-directory -k check-scan-shift check-four-state check-loop-netlist

check-sim-fails:
	$(MAKE) --no-print-directory -k check-scan-shift-fails check-four-state-fails check-loop-netlist-fails
