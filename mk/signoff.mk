# ============================================================================
# signoff.mk  Both levels to GDS, sign-off and own checks
# ============================================================================

SIGNOFF_OUT := build/signoff

# ----------------------------------------------------------------------------
# Layout of both levels
# ----------------------------------------------------------------------------

# The top's stage keys hash the slice views, so the slice is finished in a make
# of its own before the top's keys are read.
.PHONY: layout layout-slice layout-core
layout:
	$(MAKE) --no-print-directory layout-slice
	$(MAKE) --no-print-directory layout-core

layout-slice: $(BUILD)/sf_slice/views.done
layout-core: $(BUILD)/sf_core/final.done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The top's check of its levels reads the slice's run from its default folder,
# so both whole runs keep theirs.
.PHONY: signoff signoff-slice signoff-core own-checks own-checks-fail
signoff: layout
	$(MAKE) --no-print-directory signoff-slice
	$(MAKE) --no-print-directory signoff-core
	$(MAKE) --no-print-directory -k own-checks

# A whole run records its figures in runs/signoff.csv
signoff-slice:
	signoff run signoff/sf_slice.toml --record

signoff-core:
	signoff run signoff/sf_core.toml --record

# Targets that signoff does not measure, each with its bad input. Flat
# timing reads the netlists and parasitics of the sign-off runs.
own-checks:
	status=0; \
	$(MAKE) --no-print-directory -k check-floorplan check-floorplan-core check-sim checks-phys check-trace \
	  check-nested-boxes || status=1; \
	$(MAKE) --no-print-directory -k flat-timing check-clock-levels FLAT_FROM=signoff || status=1; \
	exit $$status

own-checks-fail:
	$(MAKE) --no-print-directory -k check-floorplan-fails check-sim-fails check-phys-fails \
	  check-lanes-fails check-bus-plan-fails check-ir-sum-fails flat-timing-fails \
	  check-clock-levels-fails check-trace-fails check-place-fails check-nested-boxes-fails \
	  check-scan-in-gate-fails
