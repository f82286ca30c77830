FLOW_HOME ?= /opt/orfs/flow
ifndef TOP_LEVEL
include flow/config.mk
endif

# STATIC IR DROP ESTIMATE
IR_OUT       := build/checks/ir$(if $(RTL_DEFINES),.$(TOP_LEVEL))
IR_RUN       ?= $(IR_OUT)/design
IR_TILE_DEF  ?= build/$(TILE_LEVEL)/final.def
IR_TILE_LEF  ?= build/$(TILE_LEVEL)/views/$(TILE_LEVEL).lef
IR_TOP_DEF   ?= build/$(TOP_LEVEL)/final.def
IR_BUMPS     ?= flow/$(TOP_LEVEL)/bumps.toml
IR_BUMP_FLAGS ?=

# Power of each instance on the steered run's window, from the sign-off power reports of the same layouts
IR_TILE_POWER_TABLE ?= build/signoff/$(TILE_LEVEL)/power/instances.tsv
IR_TOP_POWER_TABLE  ?= build/signoff/$(TOP_LEVEL)/power/instances.tsv
IR_CPUS      ?= 14
IR_THREADS   ?= 2
IR_SECONDS   ?= 2400

# Supply at the typical corner, where the power reports are taken, and the limits in percent
# of it, shared between the levels.
IR_SUPPLY     := 0.70
IR_TILE_SHARE := 0.5
IR_TOP_SHARE  := 2.5
IR_LIMIT      := 3.0

# The specification's SRAM power for drop analysis. Set IR_SRAM_ADDED=1 to add it to the
# SRAM view's own power instead, as the sign-off check does, for a comparison of the two.
IR_SRAM_POWER_MW := 3.0
IR_SRAM_ADDED    ?=
IR_BUMP_PAD      := 16.0

# Each tile's power on the workload, for the layer split, which solves no tile. The figure is
# the four-beam tile's, so the derivative's split must be given its own.
ifeq ($(TILE_LEVEL),dbf_tile)
IR_TILE_POWER_MW ?= 14.57
endif

IR_ENV = IR_THREADS=$(IR_THREADS) IR_SUPPLY=$(IR_SUPPLY) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	IR_VTS="L R SL" IR_TILE_MASTER=$(TILE_LEVEL) IR_SRAM_MASTER=fakeregfile_64x64 \
	IR_SRAM_LEF=$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef IR_TILE_LEF=$(IR_TILE_LEF) \
	IR_SRAM_POWER_MW=$(IR_SRAM_POWER_MW) IR_SRAM_ADDED=$(IR_SRAM_ADDED) \
	IR_TILE_POWER_TABLE=$(IR_TILE_POWER_TABLE) IR_TOP_POWER_TABLE=$(IR_TOP_POWER_TABLE) \
	IR_TILE_DEF=$(IR_TILE_DEF) IR_TOP_DEF=$(IR_TOP_DEF)
# The grid solves run in OpenROAD, whose solver gave the sign-off figure on the same layout and
# power (see tools/README.rst).
IR_PNR = timeout $(IR_SECONDS) taskset -c $(IR_CPUS) openroad -exit -no_init -threads $(IR_THREADS) checks/ir_estimate.tcl

# One run in folder $(1) with the bump plan $(2): sources, tile feeds, tile, top, verdict.
define ir_estimate
	@rm -rf $(1) && mkdir -p $(1)
	python3 checks/ir_estimate_sources.py --bumps $(2) --pad $(IR_BUMP_PAD) --supply $(IR_SUPPLY) --out $(1) $(IR_BUMP_FLAGS)
	$(IR_ENV) IR_OUT=$(1) IR_LEVEL=feeds $(IR_PNR) > $(1)/feeds.log 2>&1 || { tail -5 $(1)/feeds.log; exit 2; }
	$(IR_ENV) IR_OUT=$(1) IR_LEVEL=tile $(IR_PNR) > $(1)/tile.log 2>&1 || { tail -5 $(1)/tile.log; exit 2; }
	$(IR_ENV) IR_OUT=$(1) IR_LEVEL=top $(IR_PNR) > $(1)/top.log 2>&1 || { tail -5 $(1)/top.log; exit 2; }
	python3 checks/ir_estimate_report.py --out $(1) --supply $(IR_SUPPLY) --tile-share $(IR_TILE_SHARE) \
		--top-share $(IR_TOP_SHARE) --limit $(IR_LIMIT) --sram-mw $(IR_SRAM_POWER_MW)
endef

OWN_CHECKS += check-ir
OWN_CHECK_CASES += check-ir-case

.PHONY: check-ir check-ir-case

check-ir:
	$(call ir_estimate,$(IR_RUN),$(IR_BUMPS))

# BAD INPUT
# Only the bumps of the westmost column of each rail are kept, so most of the die is fed
# sideways over the M8 straps. The estimate must run through and end over the limit. The
# nested make is named through IR_CASE_MAKE, so that make -n prints it instead of running it
# into the case's log, where its success would fail the case.
IR_CASE_MAKE = $(MAKE) --no-print-directory

check-ir-case:
	@mkdir -p $(IR_OUT)
	! $(IR_CASE_MAKE) check-ir IR_RUN=$(IR_OUT)/case IR_BUMP_FLAGS=--west-only \
		> $(IR_OUT)/case.log 2>&1
	@grep -E '^(sum|top) ' $(IR_OUT)/case.log
	@grep -E '^IR ESTIMATE FAIL: ' $(IR_OUT)/case.log

# LAYER SPLIT
# The worst drop of each rail with every layer and via level in turn at almost no resistance,
# with the SRAM figure added as sign-off adds it, so that sign-off's drop is split along its
# worst path. Outside the own checks; the split of a run is kept in its run record.
IR_SPLIT_OUT    ?= $(IR_OUT)/split
IR_SPLIT_GROUPS := none M9+V8 M8 V7 M7 V6 M6 V5 M5 V4 M4 M1+V1+M2+V2+M3+V3

.PHONY: ir-split
ir-split:
	@test -n "$(IR_TILE_POWER_MW)" || { echo "ir split: set IR_TILE_POWER_MW to each tile's power in mW"; exit 2; }
	@rm -rf $(IR_SPLIT_OUT) && mkdir -p $(IR_SPLIT_OUT)
	python3 checks/ir_estimate_sources.py --bumps $(IR_BUMPS) --pad $(IR_BUMP_PAD) --supply $(IR_SUPPLY) --out $(IR_SPLIT_OUT)
	printf '0\t0\n' > $(IR_SPLIT_OUT)/tile.tsv
	for net in VDD VSS; do for group in $(IR_SPLIT_GROUPS); do echo $$net $$group; done; done | \
	  xargs -P 6 -n 2 sh -c 'mkdir -p $(IR_SPLIT_OUT)/$$0.$$1 && cp $(IR_SPLIT_OUT)/*.vsrc $(IR_SPLIT_OUT)/$$0.$$1/ && \
	    printf "power\t$(IR_TILE_POWER_MW)e-3\t0\n" > $(IR_SPLIT_OUT)/$$0.$$1/tile.tsv && \
	    $(IR_ENV) IR_SRAM_ADDED=1 IR_OUT=$(IR_SPLIT_OUT)/$$0.$$1 IR_LEVEL=split IR_SPLIT_NET=$$0 \
	    IR_ZERO="$$(echo $$1 | tr + " " | sed s/none//)" $(IR_PNR) > $(IR_SPLIT_OUT)/$$0.$$1/split.log 2>&1 && \
	    grep "^ir split:" $(IR_SPLIT_OUT)/$$0.$$1/split.log' | sort > $(IR_SPLIT_OUT)/split.txt
	@cat $(IR_SPLIT_OUT)/split.txt
	@test $$(wc -l < $(IR_SPLIT_OUT)/split.txt) -eq 24 || { echo "ir split: a solve failed"; exit 2; }
