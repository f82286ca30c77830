SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/config.mk
include flow/dbf_tile/tile.mk
include flow/dbf_top/top.mk
include flow/common/equiv.mk

# OWN CHECKS
# Each fragment adds its check to OWN_CHECKS and its failing case to OWN_CHECK_CASES. The
# slice check and its case stand in the tile's fragment.
OWN_CHECKS := tile-slices
OWN_CHECK_CASES := tile-slices-test
include $(sort $(wildcard checks/*.mk))

# HAND-OFF VIEWS
include $(wildcard flow/handoff.mk)

# SPEED GRADE TRIAL
include scripts/trial.mk

SIGNOFF_OUT := build/signoff

.PHONY: all views function early floorplan-check equiv ci ci-layout signoff own-checks

# RESULTS
all: tile-abstract top-place

views: tile-abstract

# FUNCTION
# The tile is tested where it stands, by the top's testbench.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: tile-function top-function

function: tile-function top-function

tile-function:
	signoff run signoff/$(TILE_LEVEL).toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/$(TILE_LEVEL).function

top-function:
	signoff run signoff/$(TOP_LEVEL).toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/$(TOP_LEVEL).function

# CONSTRAINTS AND TAPS BEFORE ROUTING
early: tile-early top-early

# FLOORPLAN AND SCAN TARGETS
floorplan-check: floorplan-check-tile floorplan-check-top floorplan-check-case

# SLACK OF THE ROUTED LEVELS
# Negative slack in the last routed stage of a level fails unless signoff/pending lists that
# level's slack. The case gives a report with a setup miss and no open items.
.PHONY: flow-slack flow-slack-case

flow-slack:
	python3 scripts/flow_slack.py --level $(TILE_LEVEL) --report $(TILE_BUILD)/reports/5_route_extracted.timing.txt \
		--pending signoff/pending
	python3 scripts/flow_slack.py --level $(TOP_LEVEL) --report $(TOP_BUILD)/reports/5_eco_extracted.timing.txt \
		--pending signoff/pending

flow-slack-case:
	! python3 scripts/flow_slack.py --level dbf_top --report tests/cases/flow_slack_negative.txt \
		--pending /dev/null > build/flow_slack_case.txt
	grep -q '^FAIL flow slack dbf_top: setup -5.0 ps, 3 failing endpoints' build/flow_slack_case.txt

# EQUIVALENCE OF THE LAST NETLISTS
# The bad case runs on the netlist that the tile's proof read last, so it comes after it.
equiv:
	$(MAKE) tile-equiv top-equiv
	$(MAKE) equiv-case

# CONTINUOUS INTEGRATION
# Both configurations are tested. Three groups run side by side, each on cores of its own: the
# function checks of the four-beam top and then of the derivative's tile, those of the
# derivative's top and then of the four-beam tile, and the layouts of the four-beam design and
# then of the derivative, each with its early sign-off, checks and proofs, which CI_LAYOUT_ARGS
# pins to the layout group's cores. The tops' mutant runs take longest, so each function group
# starts with one. The function checks read no layout, so they need not wait for it. The layout
# group keeps six cores, as many threads as the layout tools run. A group stops on its first
# failure, and the target fails if any did.
CI_LOGS               ?= build/ci
CI_FUNCTION_CPUS      ?= 0-4
CI_B2_FUNCTION_CPUS   ?= 5-8
CI_LAYOUT_CPUS        ?= 9-14
CI_LAYOUT_ARGS = TILE_CPUS=$(CI_LAYOUT_CPUS) TOP_CPUS=$(CI_LAYOUT_CPUS) EQUIV_CPUS=$(CI_LAYOUT_CPUS)
CI_MAKE = $(MAKE) --no-print-directory

ci:
	@echo "ci: function checks on cores $(CI_FUNCTION_CPUS) and $(CI_B2_FUNCTION_CPUS), logs in $(CI_LOGS)"
	@mkdir -p $(CI_LOGS); \
	{ taskset -c $(CI_FUNCTION_CPUS) $(CI_MAKE) top-function BEAMS=4 && \
	  taskset -c $(CI_FUNCTION_CPUS) $(CI_MAKE) tile-function BEAMS=2; } > $(CI_LOGS)/function.log 2>&1 & first=$$!; \
	{ taskset -c $(CI_B2_FUNCTION_CPUS) $(CI_MAKE) top-function BEAMS=2 && \
	  taskset -c $(CI_B2_FUNCTION_CPUS) $(CI_MAKE) tile-function BEAMS=4; } > $(CI_LOGS)/function_b2.log 2>&1 & second=$$!; \
	status=0; \
	taskset -c $(CI_LAYOUT_CPUS) $(CI_MAKE) ci-layout BEAMS=4 $(CI_LAYOUT_ARGS) && \
	taskset -c $(CI_LAYOUT_CPUS) $(CI_MAKE) ci-layout BEAMS=2 $(CI_LAYOUT_ARGS) || status=1; \
	wait $$first || { echo "ci: function checks of dbf_top and dbf_b2_tile failed"; status=1; }; \
	wait $$second || { echo "ci: function checks of dbf_b2_top and dbf_tile failed"; status=1; }; \
	cat $(CI_LOGS)/function.log $(CI_LOGS)/function_b2.log; \
	exit $$status

ci-layout:
	$(MAKE) check-clip-limits check-clip-limits-case
	$(MAKE) tile-abstract top-final
	$(MAKE) flow-slack flow-slack-case
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) tile-slices-test
	$(MAKE) equiv

# SIGN-OFF
# The tile and the top to GDS, a whole sign-off run of each level one after another, then the
# project's own checks and their failing cases. Every step runs even after a failure, and the
# target fails if any did. Without BEAMS both configurations are signed off side by side.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := $(TILE_LEVEL) $(TOP_LEVEL)

# The configuration is passed on, because the hand-off checks take both where BEAMS is not
# given.
own-checks:
	@failed=; \
	for target in $(OWN_CHECKS) $(OWN_CHECK_CASES); do \
	  $(MAKE) --no-print-directory $$target BEAMS=$(BEAMS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS) $(OWN_CHECK_CASES)"

# Each step is a recipe line of its own that notes its failure and lets the next one run, so
# that make -n only prints the sign-off runs. A whole run of a large level takes up to 36 GB of
# the machine's 47, so every make signoff of this build folder waits for a lock and holds it
# over both levels' runs. The derivative notes its failures in a file of its own.
SIGNOFF_FAILED := $(SIGNOFF_OUT)/make_signoff$(if $(RTL_DEFINES),.$(TOP_LEVEL)).failed
SIGNOFF_LOCK   ?= build/signoff.lock

ifdef BEAMS_CHOSEN
signoff:
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) -k tile-abstract top-final || echo layout >> $(SIGNOFF_FAILED)
	{ flock 9 || echo run-lock >> $(SIGNOFF_FAILED); \
	  for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level || echo $$level >> $(SIGNOFF_FAILED); \
	  done; } 9> $(SIGNOFF_LOCK)
	$(MAKE) --no-print-directory own-checks || echo own-checks >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "make signoff: every level and every own check passed"

else
# BOTH CONFIGURATIONS
# Each configuration runs a make signoff of its own on cores of its own, and every layout, check
# and proof of it is pinned to them. The lock lets one configuration's whole runs go at a time,
# while the other's layouts and own checks go on beside them: the own checks peak at 4.5 GB with
# four beams and 2.6 GB with two (the IR estimate), against a whole run's 36 GB. Every result
# stays where make signoff BEAMS=4 or BEAMS=2 puts it, and the target fails if either failed.
SIGNOFF_CPUS    ?= 0-7
SIGNOFF_B2_CPUS ?= 8-14
SIGNOFF_PINNED  := TILE_CPUS TOP_CPUS EQUIV_CPUS HANDOFF_CPUS FLAT_TIMING_CPUS IR_CPUS PHYSICAL_CPUS \
	PRODUCT_GATE_CPUS RESET_X_CPUS SCAN_SHIFT_CPUS SPARES_CPUS

# Beams, cores.
signoff_configuration = signoff BEAMS=$(1) $(foreach variable,$(SIGNOFF_PINNED),$(variable)=$(2))

ifneq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
# make -n prints each configuration's steps in turn.
signoff:
	$(MAKE) --no-print-directory $(call signoff_configuration,4,$(SIGNOFF_CPUS))
	$(MAKE) --no-print-directory $(call signoff_configuration,2,$(SIGNOFF_B2_CPUS))

else
SIGNOFF_LOG    := $(SIGNOFF_OUT)/make_signoff.log
SIGNOFF_B2_LOG := $(SIGNOFF_OUT)/make_signoff.dbf_b2_top.log
SIGNOFF_MAKE    = $(MAKE) --no-print-directory

# Jobs that a recipe starts in the background ignore the terminal's interrupt, so each
# configuration runs in a session of its own, which the trap ends as a whole.
# Beams, cores, log.
signoff_start = setsid taskset -c $(2) $(SIGNOFF_MAKE) $(call signoff_configuration,$(1),$(2)) > $(3) 2>&1 &

# Beams, log.
signoff_summary = grep -E '^SIGNOFF [A-Z]+ ' $(2); echo "BEAMS=$(1): $$(tail -n 1 $(2))"

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@echo "make signoff: four beams on cores $(SIGNOFF_CPUS) into $(SIGNOFF_LOG), two beams on cores $(SIGNOFF_B2_CPUS) into $(SIGNOFF_B2_LOG)"
	@$(call signoff_start,4,$(SIGNOFF_CPUS),$(SIGNOFF_LOG)) four=$$!; \
	$(call signoff_start,2,$(SIGNOFF_B2_CPUS),$(SIGNOFF_B2_LOG)) two=$$!; \
	trap 'kill -TERM -- -$$four -$$two 2>/dev/null; exit 130' INT TERM; \
	failed=; \
	wait $$four || failed="$$failed BEAMS=4"; \
	wait $$two || failed="$$failed BEAMS=2"; \
	$(call signoff_summary,4,$(SIGNOFF_LOG)); \
	$(call signoff_summary,2,$(SIGNOFF_B2_LOG)); \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level of both configurations and every own check passed"
endif
endif
