SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/dbf_tile/tile.mk
include flow/dbf_top/top.mk
include flow/dbf_top_eco/eco.mk
include flow/dbf_top_eco/checks.mk
include flow/common/equiv.mk

# OWN CHECKS
# Each fragment adds its check to OWN_CHECKS and its failing case to OWN_CHECK_CASES. The
# slice check and its case stand in the tile's fragment.
OWN_CHECKS := tile-slices
OWN_CHECK_CASES := tile-slices-test
include $(sort $(wildcard checks/*.mk))

# HAND-OFF VIEWS
include $(wildcard flow/handoff.mk)

SIGNOFF_OUT := build/signoff

.PHONY: all views function early floorplan-check equiv ci signoff own-checks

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
	$(MAKE) tile-equiv top-equiv eco-equiv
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

# SIGN-OFF
# Both levels to GDS, a whole sign-off run at each, then the project's own checks and their
# failing cases. Every step runs even after a failure, and the target fails if any did.
SIGNOFF_FLAGS ?=

own-checks:
	@failed=; \
	for target in $(OWN_CHECKS) $(OWN_CHECK_CASES); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS) $(OWN_CHECK_CASES)"

signoff:
	$(MAKE) tile-abstract top-final
	@failed=; \
	signoff run signoff/dbf_tile.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dbf_tile || failed="$$failed dbf_tile"; \
	signoff run signoff/dbf_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dbf_top || failed="$$failed dbf_top"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and every own check passed"
