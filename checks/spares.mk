ifndef PNR_RUN
include tools/tools.mk
endif
ifndef TOP_LEVEL
include flow/config.mk
endif

SPARES_OUT    := build/checks/spares$(if $(RTL_DEFINES),.$(TOP_LEVEL))
SPARES_TILE   ?= build/$(TILE_LEVEL)
SPARES_TOP    ?= build/$(TOP_LEVEL)
SPARES_PYTHON ?= python3
SPARES_CPUS   ?= 14
SPARES_PIN    := taskset -c $(SPARES_CPUS)

# The radius in which every cell finds four spare registers and twenty spare gates, and the
# revision that the top's ties must read (Arborg-DBF design plan, Spare cells). The two-beam
# derivative's first release reads 3.1.
SPARES_TILE_RADIUS := 20
SPARES_TOP_RADIUS  := 40
SPARES_REVISION    := $(if $(filter DBF_TWO_BEAMS=1,$(RTL_DEFINES)),0x031,0x030)

.PHONY: check-spares check-spares-case
OWN_CHECKS += check-spares
OWN_CHECK_CASES += check-spares-case

# Database, dump.
spares_dump = CHECK_DB=$(1) CHECK_DUMP=$(2) $(SPARES_PIN) $(PNR_RUN) checks/spares.tcl > $(2).log 2>&1

# SPARE CELLS
# Each level's routed database against the spares that its placement listed.
check-spares: $(SPARES_TILE)/6_final.odb $(SPARES_TOP)/6_final.odb
	@mkdir -p $(SPARES_OUT)
	@status=0; \
	$(call spares_dump,$(SPARES_TILE)/6_final.odb,$(SPARES_OUT)/tile.tsv) || status=1; \
	$(SPARES_PIN) $(SPARES_PYTHON) checks/spares.py --level tile --placed $(SPARES_TILE)/spares.tsv \
		--routed $(SPARES_OUT)/tile.tsv --radius $(SPARES_TILE_RADIUS) || status=1; \
	$(call spares_dump,$(SPARES_TOP)/6_final.odb,$(SPARES_OUT)/top.tsv) || status=1; \
	$(SPARES_PIN) $(SPARES_PYTHON) checks/spares.py --level top --placed $(SPARES_TOP)/spares.tsv \
		--routed $(SPARES_OUT)/top.tsv --radius $(SPARES_TOP_RADIUS) --revision $(SPARES_REVISION) || status=1; \
	exit $$status

# A copy of the routed tile with one spare register removed and a spare inverter's output
# joined to a functional net. Both must be found.
check-spares-case: $(SPARES_TILE)/6_final.odb
	@mkdir -p $(SPARES_OUT)
	CASE_SOURCE=$< CASE_DB=$(SPARES_OUT)/case.odb $(SPARES_PIN) $(PNR_RUN) tests/cases/spares_removed_and_loaded.tcl \
		> $(SPARES_OUT)/case_edit.log 2>&1
	$(call spares_dump,$(SPARES_OUT)/case.odb,$(SPARES_OUT)/case.tsv)
	! $(SPARES_PIN) $(SPARES_PYTHON) checks/spares.py --level tile-case --placed $(SPARES_TILE)/spares.tsv \
		--routed $(SPARES_OUT)/case.tsv --radius $(SPARES_TILE_RADIUS) > $(SPARES_OUT)/case.txt
	grep -E '^FAIL spares tile-case: spare_03_SDFHx1_1: placed as a spare, missing' $(SPARES_OUT)/case.txt
	grep -E '^FAIL spares tile-case: spare_05_INVx1_0: drives 1 loads' $(SPARES_OUT)/case.txt
