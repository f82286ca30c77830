ifndef PNR
include tools/tools.mk
endif

HANDOFF        ?= build/handoff
HANDOFF_CHECKS ?= build/checks/handoff

# The views are gathered from the routed levels once their own stamps are up to date. With
# the READY lists emptied, the targets take whatever the two build folders hold and never
# start a layout run (make handoff HANDOFF_TILE_READY= HANDOFF_TOP_READY= ...).
HANDOFF_TILE_BUILD ?= $(TILE_BUILD)
HANDOFF_TOP_BUILD  ?= $(TOP_BUILD)
HANDOFF_TILE_READY ?= $(TILE_ABSTRACT_STAMP)
HANDOFF_TOP_READY  ?= $(TOP_FINAL_STAMP)

HANDOFF_CPUS    ?= 0-2
HANDOFF_THREADS ?= 2
HANDOFF_PIN     := taskset -c $(HANDOFF_CPUS)
HANDOFF_PYTHON  ?= python3 -B

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_VTS     := L R SL
HANDOFF_SRAM_LIB := $(TOP_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib

# The scan enable is held low in the function mode that the timing models are written in, so
# the tile's model has no arc on it.
HANDOFF_UNTIMED := scan_en

HANDOFF_SCRIPTS := $(addprefix flow/handoff/,layout.py open_blockages.py spef.tcl views.tcl)
HANDOFF_TILE_SUMS := $(HANDOFF)/dbf_tile/SHA256SUMS
HANDOFF_TOP_SUMS  := $(HANDOFF)/dbf_top/SHA256SUMS

.PHONY: handoff handoff-check handoff-check-lef handoff-check-netlist handoff-check-lib handoff-check-case

handoff: $(HANDOFF_TILE_SUMS) $(HANDOFF_TOP_SUMS)

# TILE
# Every view but the parasitics is the one that the top was built and timed with.
$(HANDOFF_TILE_SUMS): $(HANDOFF_TILE_READY) $(HANDOFF_SCRIPTS) $(foreach mode,$(HANDOFF_MODES),constraints/dbf_tile.$(mode).sdc)
	rm -rf $(HANDOFF)/dbf_tile
	mkdir -p $(HANDOFF)/dbf_tile $(HANDOFF)/logs
	cp $(HANDOFF_TILE_BUILD)/final.gds $(HANDOFF)/dbf_tile/dbf_tile.gds
	cp $(HANDOFF_TILE_BUILD)/final.v $(HANDOFF)/dbf_tile/dbf_tile.v
	cp $(HANDOFF_TILE_BUILD)/views/dbf_tile.lef $(HANDOFF)/dbf_tile/dbf_tile.lef
	for corner in $(HANDOFF_CORNERS); do \
		cp $(HANDOFF_TILE_BUILD)/views/dbf_tile_$$corner.lib $(HANDOFF)/dbf_tile/ || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do cp constraints/dbf_tile.$$mode.sdc $(HANDOFF)/dbf_tile/ || exit 1; done
	RESULTS_DIR=$(HANDOFF_TILE_BUILD) PLATFORM_DIR=$(TILE_PLATFORM) FLOW_THREADS=$(HANDOFF_THREADS) \
		SPEF_STAGE=6_final SPEF_OUT=$(HANDOFF)/dbf_tile \
		$(HANDOFF_PIN) $(PNR_RUN) flow/handoff/spef.tcl > $(HANDOFF)/logs/dbf_tile_spef.log 2>&1
	@grep '^spef:' $(HANDOFF)/logs/dbf_tile_spef.log
	cd $(HANDOFF)/dbf_tile && sha256sum dbf_tile* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

# TOP
# The abstract comes from the routed database with the keep-out left open. Each corner's
# timing model reads the tile's model of that corner and the macro's typical view.
HANDOFF_TOP_VIEW_ENV = RESULTS_DIR=$(HANDOFF_TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) FLOW_THREADS=$(HANDOFF_THREADS) \
	VIEW_STAGE=6_final VIEW_VTS="$(HANDOFF_VTS)" VIEW_WORK=$(HANDOFF)/work \
	VIEW_SDC=constraints/dbf_top.func.sdc VIEW_SPEF=$(HANDOFF_TOP_BUILD)/6_final.spef

$(HANDOFF_TOP_SUMS): $(HANDOFF_TOP_READY) $(HANDOFF_TILE_SUMS) $(HANDOFF_SCRIPTS) \
		$(foreach mode,$(HANDOFF_MODES),constraints/dbf_top.$(mode).sdc)
	rm -rf $(HANDOFF)/dbf_top $(HANDOFF)/work
	mkdir -p $(HANDOFF)/dbf_top $(HANDOFF)/work $(HANDOFF)/logs
	cp $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF)/dbf_top/dbf_top.gds
	cp $(HANDOFF_TOP_BUILD)/final.v $(HANDOFF)/dbf_top/dbf_top.v
	for mode in $(HANDOFF_MODES); do cp constraints/dbf_top.$$mode.sdc $(HANDOFF)/dbf_top/ || exit 1; done
	$(HANDOFF_TOP_VIEW_ENV) VIEW_OUT=$(HANDOFF)/work VIEW_KIND=lef \
		$(HANDOFF_PIN) $(PNR_RUN) flow/handoff/views.tcl > $(HANDOFF)/logs/dbf_top_lef.log 2>&1
	$(HANDOFF_PIN) $(HANDOFF_PYTHON) flow/handoff/open_blockages.py $(HANDOFF)/work/dbf_top.lef \
		$(HANDOFF_TOP_BUILD)/6_final.def $(HANDOFF)/dbf_top/dbf_top.lef
	for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_TOP_VIEW_ENV) VIEW_OUT=$(HANDOFF)/dbf_top VIEW_KIND=$$corner \
		VIEW_LIBERTY="$(HANDOFF_SRAM_LIB) $(HANDOFF)/dbf_tile/dbf_tile_$$corner.lib" \
		$(HANDOFF_PIN) $(PNR_RUN) flow/handoff/views.tcl > $(HANDOFF)/logs/dbf_top_$$corner.log 2>&1 || exit 1; \
	done
	RESULTS_DIR=$(HANDOFF_TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) FLOW_THREADS=$(HANDOFF_THREADS) \
		SPEF_STAGE=6_final SPEF_OUT=$(HANDOFF)/dbf_top \
		$(HANDOFF_PIN) $(PNR_RUN) flow/handoff/spef.tcl > $(HANDOFF)/logs/dbf_top_spef.log 2>&1
	@grep '^spef:' $(HANDOFF)/logs/dbf_top_spef.log
	cd $(HANDOFF)/dbf_top && sha256sum dbf_top* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

# CHECKS
handoff-check: handoff-check-lef handoff-check-netlist handoff-check-lib

# Outline, pins and obstructions of each abstract against its routed DEF.
handoff-check-lef: handoff
	@mkdir -p $(HANDOFF_CHECKS)
	set -o pipefail; $(HANDOFF_PIN) $(HANDOFF_PYTHON) flow/handoff/check_lef.py $(HANDOFF)/dbf_tile/dbf_tile.lef \
		$(HANDOFF_TILE_BUILD)/6_final.def | tee $(HANDOFF_CHECKS)/lef_dbf_tile.txt
	set -o pipefail; $(HANDOFF_PIN) $(HANDOFF_PYTHON) flow/handoff/check_lef.py $(HANDOFF)/dbf_top/dbf_top.lef \
		$(HANDOFF_TOP_BUILD)/6_final.def | tee $(HANDOFF_CHECKS)/lef_dbf_top.txt

# The hand-off netlists against the RTL, by the equivalence targets of each level. With the
# READY lists emptied, the layout stamps that those targets name are not remade.
HANDOFF_TOP_EQUIV       ?= top-equiv
HANDOFF_TOP_EQUIV_STAMP ?= $(TOP_PLACE_STAMP)
HANDOFF_EQUIV_ARGS = EQUIV_BUILD=$(HANDOFF_CHECKS)/equiv EQUIV_CPUS=$(HANDOFF_CPUS) EQUIV_THREADS=$(HANDOFF_THREADS) \
	TILE_EQUIV_NETLIST=$(HANDOFF)/dbf_tile/dbf_tile.v TOP_EQUIV_NETLIST=$(HANDOFF)/dbf_top/dbf_top.v \
	$(if $(HANDOFF_TILE_READY),,-o $(TILE_PLACE_STAMP)) $(if $(HANDOFF_TOP_READY),,$(addprefix -o ,$(HANDOFF_TOP_EQUIV_STAMP)))

handoff-check-netlist: handoff
	$(MAKE) tile-equiv $(HANDOFF_EQUIV_ARGS)
	$(MAKE) $(HANDOFF_TOP_EQUIV) $(HANDOFF_EQUIV_ARGS)

# The top's netlist read back with the tile's model of each corner.
HANDOFF_LIB_ENV = PLATFORM_DIR=$(TOP_PLATFORM) CHECK_NETLIST=$(HANDOFF)/dbf_top/dbf_top.v \
	CHECK_TILE_LEF=$(HANDOFF)/dbf_tile/dbf_tile.lef CHECK_UNTIMED="$(HANDOFF_UNTIMED)" \
	CHECK_SDC=$(HANDOFF)/dbf_top/dbf_top.func.sdc CHECK_SPEF=$(HANDOFF)/dbf_top/dbf_top.model0.spef

handoff-check-lib: handoff
	@mkdir -p $(HANDOFF_CHECKS)
	for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_LIB_ENV) CHECK_CORNER=$$corner CHECK_TILE_LIB=$(HANDOFF)/dbf_tile/dbf_tile_$$corner.lib \
			$(HANDOFF_PIN) $(PNR_RUN) flow/handoff/check_lib.tcl > $(HANDOFF_CHECKS)/lib_$$corner.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|worst|tns|check_lib)' $(HANDOFF_CHECKS)/lib_$$corner.log; \
		[ $$status -eq 0 ] || exit 1; \
	done

# BAD INPUTS
# Each check runs once on a copy of a view with one fault and must fail on that fault.
HANDOFF_CASE := $(HANDOFF_CHECKS)/case

handoff-check-case: handoff
	@mkdir -p $(HANDOFF_CASE)
	$(HANDOFF_PYTHON) tests/cases/handoff_lef_move_pin.py $(HANDOFF)/dbf_tile/dbf_tile.lef $(HANDOFF_CASE)/dbf_tile.lef
	! $(HANDOFF_PIN) $(HANDOFF_PYTHON) flow/handoff/check_lef.py $(HANDOFF_CASE)/dbf_tile.lef \
		$(HANDOFF_TILE_BUILD)/6_final.def > $(HANDOFF_CASE)/lef.txt
	grep -A1 '^FAIL pins' $(HANDOFF_CASE)/lef.txt
	$(HANDOFF_PYTHON) tests/cases/handoff_lib_drop_arc.py $(HANDOFF)/dbf_tile/dbf_tile_slow.lib $(HANDOFF_CASE)/dbf_tile_slow.lib
	! $(HANDOFF_LIB_ENV) CHECK_CORNER=slow CHECK_TILE_LIB=$(HANDOFF_CASE)/dbf_tile_slow.lib \
		$(HANDOFF_PIN) $(PNR_RUN) flow/handoff/check_lib.tcl > $(HANDOFF_CASE)/lib.log 2>&1
	grep '^FAIL ports_timed' $(HANDOFF_CASE)/lib.log
	$(MAKE) tile-equiv $(HANDOFF_EQUIV_ARGS)
	$(MAKE) equiv-case $(HANDOFF_EQUIV_ARGS)

OWN_CHECKS += handoff-check
OWN_CHECK_CASES += handoff-check-case
