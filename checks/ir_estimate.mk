ifndef PNR
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow

# STATIC IR DROP ESTIMATE
IR_OUT       := build/checks/ir
IR_RUN       ?= $(IR_OUT)/design
IR_TILE_DB   ?= build/dbf_tile/6_final.odb
IR_TILE_SPEF ?= build/dbf_tile/6_final.spef
IR_TILE_LIB  ?= build/dbf_tile/views/dbf_tile_slow.lib
IR_TOP_DB    ?= build/dbf_top/6_final.odb
IR_TOP_SPEF  ?= build/dbf_top/6_final.spef
IR_BUMPS     ?= flow/dbf_top/bumps.toml
IR_CPUS      ?= 14
IR_THREADS   ?= 2
IR_SECONDS   ?= 900

# Supply at the slow corner, and the limits in percent of it, shared between the levels.
IR_SUPPLY     := 0.63
IR_TILE_SHARE := 1.0
IR_TOP_SHARE  := 2.0
IR_LIMIT      := 3.0

IR_SRAM_POWER_MW := 3.0
IR_BUMP_PAD      := 16.0

# The tile's power on the workload at TT, from its sign-off power check. The default
# activity gives 64 mW for the same tile, since its toggle rates grow through the
# carry-save arrays. Left empty, the tile keeps the default activity.
IR_TILE_POWER_MW ?= 14.57

IR_ENV = IR_THREADS=$(IR_THREADS) IR_SUPPLY=$(IR_SUPPLY) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	IR_VTS="L R SL" IR_TILE_MASTER=dbf_tile IR_SRAM_MASTER=fakeregfile_64x64 \
	IR_SRAM_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	IR_SRAM_POWER_MW=$(IR_SRAM_POWER_MW) IR_TILE_POWER_MW=$(IR_TILE_POWER_MW) \
	IR_TILE_DB=$(IR_TILE_DB) IR_TILE_SPEF=$(IR_TILE_SPEF) IR_TILE_SDC=constraints/dbf_tile.func.sdc \
	IR_TILE_LIB=$(IR_TILE_LIB) IR_TOP_DB=$(IR_TOP_DB) IR_TOP_SPEF=$(IR_TOP_SPEF) \
	IR_TOP_SDC=constraints/dbf_top.func.sdc
IR_PNR = timeout $(IR_SECONDS) taskset -c $(IR_CPUS) $(PNR_RUN) checks/ir_estimate.tcl

# One run in folder $(1) with the bump plan $(2): sources, tile feeds, tile, top, verdict.
define ir_estimate
	@rm -rf $(1) && mkdir -p $(1)
	python3 checks/ir_estimate_sources.py --bumps $(2) --pad $(IR_BUMP_PAD) --supply $(IR_SUPPLY) --out $(1)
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
# sideways over the M9 and M8 straps. The estimate must run through and end over the limit.
check-ir-case:
	@mkdir -p $(IR_OUT)
	! $(MAKE) --no-print-directory check-ir IR_RUN=$(IR_OUT)/case IR_BUMPS=tests/cases/ir_bumps_west.toml \
		> $(IR_OUT)/case.log 2>&1
	@grep -E '^(sum|top) ' $(IR_OUT)/case.log
	@grep -E '^IR ESTIMATE FAIL: ' $(IR_OUT)/case.log
