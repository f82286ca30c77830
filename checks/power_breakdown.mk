ifndef TOP_LEVEL
include flow/config.mk
endif

# POWER BREAKDOWN
# Sign-off's power of the tile and the top by kind and unit, with the clock pins of registers and
# macros apart, from a second power run in OpenROAD on sign-off's inputs. Outside the own
# checks; the breakdown of a release is kept in its run record.
POWER_TILE_RUN ?= build/signoff/$(TILE_LEVEL)
POWER_TOP_RUN  ?= build/signoff/$(TOP_LEVEL)
POWER_OUT      ?= build/checks/power$(if $(RTL_DEFINES),.$(TOP_LEVEL))
POWER_LIMITS   ?= signoff/$(TOP_LEVEL).limits.toml
POWER_CPUS     ?= 13
POWER_SECONDS  ?= 1800

POWER_STA = timeout $(POWER_SECONDS) taskset -c $(POWER_CPUS) openroad -no_splash -no_init -threads 1 -exit \
	scripts/power_breakdown.tcl

.PHONY: power-breakdown power-breakdown-case

power-breakdown:
	@rm -rf $(POWER_OUT) && mkdir -p $(POWER_OUT)
	POWER_RUN=$(POWER_TILE_RUN) POWER_OUT=$(POWER_OUT)/tile $(POWER_STA) > $(POWER_OUT)/tile.log 2>&1 || \
		{ grep -v STA-1212 $(POWER_OUT)/tile.log | tail -5; exit 2; }
	python3 scripts/power_split.py $(POWER_TILE_RUN)/power/instances.tsv --level tile --tile-master $(TILE_LEVEL) \
		--breakdown $(POWER_OUT)/tile --report $(POWER_TILE_RUN)/report.json
	POWER_RUN=$(POWER_TOP_RUN) POWER_OUT=$(POWER_OUT)/top $(POWER_STA) > $(POWER_OUT)/top.log 2>&1 || \
		{ grep -v STA-1212 $(POWER_OUT)/top.log | tail -5; exit 2; }
	python3 scripts/power_split.py $(POWER_TOP_RUN)/power/instances.tsv --level top --tile-master $(TILE_LEVEL) \
		--breakdown $(POWER_OUT)/top --report $(POWER_TOP_RUN)/report.json \
		--tile-report $(POWER_TILE_RUN)/report.json --limits $(POWER_LIMITS)

# BAD INPUT
# The tile's power table is cut off in the middle of a line, so the breakdown must stop there.
POWER_CASE := $(POWER_OUT)_case

power-breakdown-case:
	@rm -rf $(POWER_CASE) && mkdir -p $(POWER_CASE)/run/power
	for item in activity layout parasitics report.json; do ln -s $(abspath $(POWER_TILE_RUN))/$$item $(POWER_CASE)/run/; done
	for item in power.tcl ports.sdc; do ln -s $(abspath $(POWER_TILE_RUN))/power/$$item $(POWER_CASE)/run/power/; done
	head -c 2000000 $(POWER_TILE_RUN)/power/instances.tsv > $(POWER_CASE)/run/power/instances.tsv
	! $(MAKE) --no-print-directory power-breakdown POWER_TILE_RUN=$(POWER_CASE)/run POWER_OUT=$(POWER_CASE)/out \
		> $(POWER_CASE)/case.log 2>&1
	grep -E '^power_split: .*instances.tsv: line [0-9]+ has [0-9]+ fields or no end' $(POWER_CASE)/case.log
