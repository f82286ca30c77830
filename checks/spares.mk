ifndef PNR_RUN
include tools/tools.mk
endif

SPARES_OUT    := build/checks/spares
SPARES_TILE   ?= build/dbf_tile
SPARES_TOP    ?= build/dbf_top_eco
SPARES_TOP_DB ?= $(SPARES_TOP)/6_final.odb
SPARES_PYTHON ?= python3
SPARES_CPUS   ?= 14
SPARES_PIN    := taskset -c $(SPARES_CPUS)

# The radius in which every cell finds four spare registers and twenty spare gates, and the
# revision that the top's ties must read (Arborg-DBF design plan, Spare cells).
SPARES_TILE_RADIUS := 20
SPARES_TOP_RADIUS  := 40
SPARES_REVISION    := 0x121

# The metal fix moved no cell, so its spares stand where release 2.1 placed them. The fix's
# own lists say which spares it used and how it wired them.
SPARES_TOP_PLACED ?= build/dbf_top/spares.tsv
SPARES_USED       ?= $(SPARES_TOP)/spares_used.tsv
SPARES_RECORD     ?= $(SPARES_TOP)/patch_record.txt

.PHONY: check-spares check-spares-case check-spares-used-case
OWN_CHECKS += check-spares
OWN_CHECK_CASES += check-spares-case check-spares-used-case

# Database, dump.
spares_dump = CHECK_DB=$(1) CHECK_DUMP=$(2) $(SPARES_PIN) $(PNR_RUN) checks/spares.tcl > $(2).log 2>&1

# SPARE CELLS
# Each level's routed database against the spares that its placement listed.
check-spares: $(SPARES_TILE)/6_final.odb $(SPARES_TOP_DB) $(SPARES_TOP_PLACED) $(SPARES_USED) $(SPARES_RECORD)
	@mkdir -p $(SPARES_OUT)
	@status=0; \
	$(call spares_dump,$(SPARES_TILE)/6_final.odb,$(SPARES_OUT)/tile.tsv) || status=1; \
	$(SPARES_PIN) $(SPARES_PYTHON) checks/spares.py --level tile --placed $(SPARES_TILE)/spares.tsv \
		--routed $(SPARES_OUT)/tile.tsv --radius $(SPARES_TILE_RADIUS) || status=1; \
	$(call spares_dump,$(SPARES_TOP_DB),$(SPARES_OUT)/top.tsv) || status=1; \
	$(SPARES_PIN) $(SPARES_PYTHON) checks/spares.py --level top --placed $(SPARES_TOP_PLACED) \
		--routed $(SPARES_OUT)/top.tsv --radius $(SPARES_TOP_RADIUS) --revision $(SPARES_REVISION) \
		--used $(SPARES_USED) --record $(SPARES_RECORD) || status=1; \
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

# The fix's top against a used list that swaps the nets of one gate's two inputs, and a copy of
# its database in which a used spare drives one load more than the list gives. Both must be
# found.
check-spares-used-case: $(SPARES_TOP_DB) $(SPARES_TOP_PLACED) $(SPARES_USED) $(SPARES_RECORD)
	@mkdir -p $(SPARES_OUT)
	$(call spares_dump,$(SPARES_TOP_DB),$(SPARES_OUT)/used_case_top.tsv)
	$(SPARES_PIN) $(SPARES_PYTHON) tests/cases/spares_used_swapped_nets.py $(SPARES_USED) $(SPARES_OUT)/used_case_list.tsv
	! $(SPARES_PIN) $(SPARES_PYTHON) checks/spares.py --level top-case --placed $(SPARES_TOP_PLACED) \
		--routed $(SPARES_OUT)/used_case_top.tsv --radius $(SPARES_TOP_RADIUS) --revision $(SPARES_REVISION) \
		--used $(SPARES_OUT)/used_case_list.tsv --record $(SPARES_RECORD) > $(SPARES_OUT)/used_case_list.txt
	grep -E '^FAIL spares top-case: used [a-z_]+: spare_[0-9]+_[A-Za-z0-9]+_[0-9]+/[A-Z0-9]+ on \S+, the used list gives' \
		$(SPARES_OUT)/used_case_list.txt
	CASE_SOURCE=$(SPARES_TOP_DB) CASE_DB=$(SPARES_OUT)/used_case.odb $(SPARES_PIN) $(PNR_RUN) \
		tests/cases/spares_used_extra_load.tcl > $(SPARES_OUT)/used_case_edit.log 2>&1
	$(call spares_dump,$(SPARES_OUT)/used_case.odb,$(SPARES_OUT)/used_case_load.tsv)
	! $(SPARES_PIN) $(SPARES_PYTHON) checks/spares.py --level top-case --placed $(SPARES_TOP_PLACED) \
		--routed $(SPARES_OUT)/used_case_load.tsv --radius $(SPARES_TOP_RADIUS) --revision $(SPARES_REVISION) \
		--used $(SPARES_USED) --record $(SPARES_RECORD) > $(SPARES_OUT)/used_case_load.txt
	grep -E '^FAIL spares top-case: used read_ctrl: spare_\S+ drives \S+, which the used list does not give' \
		$(SPARES_OUT)/used_case_load.txt
