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
.PHONY: signoff signoff-slice signoff-core own-checks
signoff: layout
	$(MAKE) --no-print-directory signoff-slice
	$(MAKE) --no-print-directory signoff-core
	$(MAKE) --no-print-directory -k own-checks

signoff-slice:
	signoff run signoff/sf_slice.toml

signoff-core:
	signoff run signoff/sf_core.toml

# Targets that signoff does not measure
own-checks: check-floorplan check-floorplan-core
