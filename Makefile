# ============================================================================
# Makefile  Build and check targets of the switch core
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build

.PHONY: all
all: place-slice check-floorplan

.PHONY: FORCE
FORCE:

-include $(ROOT)/mk/*.mk
