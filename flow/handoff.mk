ifndef PNR
include tools/tools.mk
endif
ifndef TOP_LEVEL
include flow/config.mk
endif

# Each level's views go to a folder of its own name, so both configurations share the hand-off
# folder. The derivative's work files and checks go to folders of their own.
HANDOFF        ?= build/handoff
HANDOFF_CHECKS ?= build/checks/handoff$(if $(RTL_DEFINES),.$(TOP_LEVEL))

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
HANDOFF_TILE      := $(HANDOFF)/$(TILE_LEVEL)
HANDOFF_TOP       := $(HANDOFF)/$(TOP_LEVEL)
HANDOFF_WORK      := $(HANDOFF)/work$(if $(RTL_DEFINES),.$(TOP_LEVEL))
HANDOFF_TILE_SUMS := $(HANDOFF_TILE)/SHA256SUMS
HANDOFF_TOP_SUMS  := $(HANDOFF_TOP)/SHA256SUMS

# Both configurations take the same constraints, copied under each level's name.
HANDOFF_TILE_SDC = constraints/dbf_tile.$(1).sdc
HANDOFF_TOP_SDC  = constraints/dbf_top.$(1).sdc

.PHONY: handoff handoff-check handoff-check-lef handoff-check-netlist handoff-check-lib handoff-check-case

HANDOFF_VIEWS := $(HANDOFF_TILE_SUMS) $(HANDOFF_TOP_SUMS)

ifdef BEAMS_CHOSEN
handoff: $(HANDOFF_VIEWS)
endif

# TILE
# Every view but the parasitics is the one that the top was built and timed with.
$(HANDOFF_TILE_SUMS): $(HANDOFF_TILE_READY) $(HANDOFF_SCRIPTS) $(foreach mode,$(HANDOFF_MODES),$(call HANDOFF_TILE_SDC,$(mode)))
	rm -rf $(HANDOFF_TILE)
	mkdir -p $(HANDOFF_TILE) $(HANDOFF)/logs
	cp $(HANDOFF_TILE_BUILD)/final.gds $(HANDOFF_TILE)/$(TILE_LEVEL).gds
	cp $(HANDOFF_TILE_BUILD)/final.v $(HANDOFF_TILE)/$(TILE_LEVEL).v
	cp $(HANDOFF_TILE_BUILD)/views/$(TILE_LEVEL).lef $(HANDOFF_TILE)/$(TILE_LEVEL).lef
	for corner in $(HANDOFF_CORNERS); do \
		cp $(HANDOFF_TILE_BUILD)/views/$(TILE_LEVEL)_$$corner.lib $(HANDOFF_TILE)/ || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do cp $(call HANDOFF_TILE_SDC,$$mode) $(HANDOFF_TILE)/$(TILE_LEVEL).$$mode.sdc || exit 1; done
	RESULTS_DIR=$(HANDOFF_TILE_BUILD) PLATFORM_DIR=$(TILE_PLATFORM) FLOW_THREADS=$(HANDOFF_THREADS) \
		SPEF_STAGE=6_final SPEF_OUT=$(HANDOFF_TILE) \
		$(HANDOFF_PIN) $(PNR_RUN) flow/handoff/spef.tcl > $(HANDOFF)/logs/$(TILE_LEVEL)_spef.log 2>&1
	@grep '^spef:' $(HANDOFF)/logs/$(TILE_LEVEL)_spef.log
	cd $(HANDOFF_TILE) && sha256sum $(TILE_LEVEL)* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

# TOP
# The abstract comes from the routed database with the keep-out left open. Each corner's
# timing model reads the tile's model of that corner and the macro's typical view.
HANDOFF_TOP_VIEW_ENV = RESULTS_DIR=$(HANDOFF_TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) FLOW_THREADS=$(HANDOFF_THREADS) \
	VIEW_STAGE=6_final VIEW_VTS="$(HANDOFF_VTS)" VIEW_WORK=$(HANDOFF_WORK) \
	VIEW_SDC=$(call HANDOFF_TOP_SDC,func) VIEW_SPEF=$(HANDOFF_TOP_BUILD)/6_final.spef

$(HANDOFF_TOP_SUMS): $(HANDOFF_TOP_READY) $(HANDOFF_TILE_SUMS) $(HANDOFF_SCRIPTS) \
		$(foreach mode,$(HANDOFF_MODES),$(call HANDOFF_TOP_SDC,$(mode)))
	rm -rf $(HANDOFF_TOP) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK) $(HANDOFF)/logs
	cp $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_TOP)/$(TOP_LEVEL).gds
	cp $(HANDOFF_TOP_BUILD)/final.v $(HANDOFF_TOP)/$(TOP_LEVEL).v
	for mode in $(HANDOFF_MODES); do cp $(call HANDOFF_TOP_SDC,$$mode) $(HANDOFF_TOP)/$(TOP_LEVEL).$$mode.sdc || exit 1; done
	$(HANDOFF_TOP_VIEW_ENV) VIEW_OUT=$(HANDOFF_WORK) VIEW_KIND=lef \
		$(HANDOFF_PIN) $(PNR_RUN) flow/handoff/views.tcl > $(HANDOFF)/logs/$(TOP_LEVEL)_lef.log 2>&1
	$(HANDOFF_PIN) $(HANDOFF_PYTHON) flow/handoff/open_blockages.py $(HANDOFF_WORK)/$(TOP_LEVEL).lef \
		$(HANDOFF_TOP_BUILD)/6_final.def $(HANDOFF_TOP)/$(TOP_LEVEL).lef
	for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_TOP_VIEW_ENV) VIEW_OUT=$(HANDOFF_TOP) VIEW_KIND=$$corner \
		VIEW_LIBERTY="$(HANDOFF_SRAM_LIB) $(HANDOFF_TILE)/$(TILE_LEVEL)_$$corner.lib" \
		$(HANDOFF_PIN) $(PNR_RUN) flow/handoff/views.tcl > $(HANDOFF)/logs/$(TOP_LEVEL)_$$corner.log 2>&1 || exit 1; \
	done
	RESULTS_DIR=$(HANDOFF_TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) FLOW_THREADS=$(HANDOFF_THREADS) \
		SPEF_STAGE=6_final SPEF_OUT=$(HANDOFF_TOP) \
		$(HANDOFF_PIN) $(PNR_RUN) flow/handoff/spef.tcl > $(HANDOFF)/logs/$(TOP_LEVEL)_spef.log 2>&1
	@grep '^spef:' $(HANDOFF)/logs/$(TOP_LEVEL)_spef.log
	cd $(HANDOFF_TOP) && sha256sum $(TOP_LEVEL)* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

# CHECKS
ifdef BEAMS_CHOSEN
handoff-check: handoff-check-lef handoff-check-netlist handoff-check-lib
endif

# Outline, pins and obstructions of each abstract against its routed DEF.
handoff-check-lef: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_CHECKS)
	set -o pipefail; $(HANDOFF_PIN) $(HANDOFF_PYTHON) flow/handoff/check_lef.py $(HANDOFF_TILE)/$(TILE_LEVEL).lef \
		$(HANDOFF_TILE_BUILD)/6_final.def | tee $(HANDOFF_CHECKS)/lef_$(TILE_LEVEL).txt
	set -o pipefail; $(HANDOFF_PIN) $(HANDOFF_PYTHON) flow/handoff/check_lef.py $(HANDOFF_TOP)/$(TOP_LEVEL).lef \
		$(HANDOFF_TOP_BUILD)/6_final.def | tee $(HANDOFF_CHECKS)/lef_$(TOP_LEVEL).txt

# The hand-off netlists against the RTL, by the equivalence targets of each level. With the
# READY lists emptied, the layout stamps that those targets name are not remade.
HANDOFF_TOP_EQUIV       ?= top-equiv
HANDOFF_TOP_EQUIV_STAMP ?= $(TOP_PLACE_STAMP)
HANDOFF_EQUIV_ARGS = EQUIV_BUILD=$(HANDOFF_CHECKS)/equiv EQUIV_CPUS=$(HANDOFF_CPUS) EQUIV_THREADS=$(HANDOFF_THREADS) \
	TILE_EQUIV_NETLIST=$(HANDOFF_TILE)/$(TILE_LEVEL).v TOP_EQUIV_NETLIST=$(HANDOFF_TOP)/$(TOP_LEVEL).v \
	$(if $(HANDOFF_TILE_READY),,-o $(TILE_PLACE_STAMP)) $(if $(HANDOFF_TOP_READY),,$(addprefix -o ,$(HANDOFF_TOP_EQUIV_STAMP)))

handoff-check-netlist: $(HANDOFF_VIEWS)
	$(MAKE) tile-equiv $(HANDOFF_EQUIV_ARGS)
	$(MAKE) $(HANDOFF_TOP_EQUIV) $(HANDOFF_EQUIV_ARGS)

# The top's netlist read back with the tile's model of each corner.
HANDOFF_LIB_ENV = PLATFORM_DIR=$(TOP_PLATFORM) CHECK_TOP=$(TOP_LEVEL) CHECK_TILE=$(TILE_LEVEL) \
	CHECK_NETLIST=$(HANDOFF_TOP)/$(TOP_LEVEL).v CHECK_TILE_LEF=$(HANDOFF_TILE)/$(TILE_LEVEL).lef \
	CHECK_UNTIMED="$(HANDOFF_UNTIMED)" CHECK_SDC=$(HANDOFF_TOP)/$(TOP_LEVEL).func.sdc \
	CHECK_SPEF=$(HANDOFF_TOP)/$(TOP_LEVEL).model0.spef

handoff-check-lib: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_CHECKS)
	for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_LIB_ENV) CHECK_CORNER=$$corner CHECK_TILE_LIB=$(HANDOFF_TILE)/$(TILE_LEVEL)_$$corner.lib \
			$(HANDOFF_PIN) $(PNR_RUN) flow/handoff/check_lib.tcl > $(HANDOFF_CHECKS)/lib_$$corner.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|worst|tns|check_lib)' $(HANDOFF_CHECKS)/lib_$$corner.log; \
		[ $$status -eq 0 ] || exit 1; \
	done

# BAD INPUTS
# Each check runs once on a copy of a view with one fault and must fail on that fault.
HANDOFF_CASE := $(HANDOFF_CHECKS)/case

ifdef BEAMS_CHOSEN
handoff-check-case: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_CASE)
	$(HANDOFF_PYTHON) tests/cases/handoff_lef_move_pin.py $(HANDOFF_TILE)/$(TILE_LEVEL).lef $(HANDOFF_CASE)/$(TILE_LEVEL).lef
	! $(HANDOFF_PIN) $(HANDOFF_PYTHON) flow/handoff/check_lef.py $(HANDOFF_CASE)/$(TILE_LEVEL).lef \
		$(HANDOFF_TILE_BUILD)/6_final.def > $(HANDOFF_CASE)/lef.txt
	grep -A1 '^FAIL pins' $(HANDOFF_CASE)/lef.txt
	$(HANDOFF_PYTHON) tests/cases/handoff_lib_drop_arc.py $(HANDOFF_TILE)/$(TILE_LEVEL)_slow.lib \
		$(HANDOFF_CASE)/$(TILE_LEVEL)_slow.lib
	! $(HANDOFF_LIB_ENV) CHECK_CORNER=slow CHECK_TILE_LIB=$(HANDOFF_CASE)/$(TILE_LEVEL)_slow.lib \
		$(HANDOFF_PIN) $(PNR_RUN) flow/handoff/check_lib.tcl > $(HANDOFF_CASE)/lib.log 2>&1
	grep '^FAIL ports_timed' $(HANDOFF_CASE)/lib.log
	$(MAKE) tile-equiv $(HANDOFF_EQUIV_ARGS)
	$(MAKE) equiv-case $(HANDOFF_EQUIV_ARGS)
endif

OWN_CHECKS += handoff-check
OWN_CHECK_CASES += handoff-check-case

# BOTH CONFIGURATIONS
# Each target is made for the four-beam design and then for the derivative. The second still
# runs if the first fails, and the target fails if either did.
ifndef BEAMS_CHOSEN
handoff handoff-check handoff-check-case:
	@failed=; \
	for beams in $(CONFIGURATIONS); do \
	  $(MAKE) --no-print-directory $@ BEAMS=$$beams || failed="$$failed BEAMS=$$beams"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@ failed:$$failed"; exit 1; fi
endif
