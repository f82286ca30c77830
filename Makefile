SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/dbf_tile/tile.mk
include flow/dbf_top/top.mk
include flow/common/equiv.mk

# OWN CHECKS
# Each fragment adds its check to OWN_CHECKS and its failing case to OWN_CHECK_CASES.
OWN_CHECKS :=
OWN_CHECK_CASES :=
include $(sort $(wildcard checks/*.mk))

SIGNOFF_OUT := build/signoff

.PHONY: all views function early floorplan-check equiv ci

# RESULTS
all: tile-abstract top-place

views: tile-abstract

# FUNCTION
# The tile is tested where it stands, by the top's testbench.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function:
	signoff run signoff/dbf_tile.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/dbf_tile.function
	signoff run signoff/dbf_top.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/dbf_top.function

# CONSTRAINTS AND TAPS BEFORE ROUTING
early: tile-early top-early

# FLOORPLAN AND SCAN TARGETS
floorplan-check: floorplan-check-tile floorplan-check-top floorplan-check-case

# EQUIVALENCE OF THE LAST NETLISTS
# The bad case runs on the netlist that the tile's proof read last, so it comes after it.
equiv:
	$(MAKE) tile-equiv top-equiv
	$(MAKE) equiv-case

# CONTINUOUS INTEGRATION
# Each step stops the run on its first failure.
ci:
	$(MAKE) function
	$(MAKE) tile-abstract top-final
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) tile-slices-test
	$(MAKE) equiv
