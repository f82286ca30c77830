ifndef TOP_LEVEL
include flow/config.mk
endif

# FLAT TIMING
# The top's routed netlist with the twelve routed tile netlists in it, at both corners and in
# both modes, beside the same boundary paths timed on the tile's Liberty views. Port paths that
# touch no tile are judged on the views, as sign-off reads the top. It times the layouts in
# build/ as they stand, so the tile and the top are built first. The derivative's results go
# to a folder of their own.
FLAT_TIMING_OUT      ?= build/checks/flat_timing$(if $(RTL_DEFINES),.$(TOP_LEVEL))
FLAT_TIMING_TOP      ?= build/$(TOP_LEVEL)
FLAT_TIMING_TILE     ?= build/$(TILE_LEVEL)
FLAT_TIMING_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
FLAT_TIMING_CORNERS  ?= slow fast
FLAT_TIMING_MODES    ?= func shift
FLAT_TIMING_TILES    := $(foreach index,0 1 2 3 4 5 6 7 8 9 10 11,u_tile_$(index))
FLAT_TIMING_PYTHON   ?= python3

# Parasitics are sign-off's, extracted from each level's final DEF. ASAP7 has one set of
# extraction rules, so sign-off's corner files are equal and its slow one serves both corners.
FLAT_TIMING_TOP_SPEF  ?= build/signoff/$(TOP_LEVEL)/parasitics/SS.spef
FLAT_TIMING_TILE_SPEF ?= build/signoff/$(TILE_LEVEL)/parasitics/SS.spef

# The sessions run one after another on their own two cores, since memory is shared with
# the layout jobs.
FLAT_TIMING_CPUS    ?= 12-13
FLAT_TIMING_THREADS ?= 2

FLAT_TIMING_ENV = PLATFORM_DIR=$(FLAT_TIMING_PLATFORM) FLAT_THREADS=$(FLAT_TIMING_THREADS) \
	FLAT_TOP_MODULE=$(TOP_LEVEL) FLAT_TILE_MODULE=$(TILE_LEVEL) \
	FLAT_TILES="$(FLAT_TIMING_TILES)" FLAT_SRAM_LIB=$(FLAT_TIMING_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib \
	FLAT_TOP_NETLIST=$(FLAT_TIMING_TOP)/final.v FLAT_TOP_SPEF=$(FLAT_TIMING_TOP_SPEF) \
	FLAT_TILE_NETLIST=$(FLAT_TIMING_TILE)/final.v FLAT_TILE_SPEF=$(FLAT_TIMING_TILE_SPEF) \
	FLAT_TOP_DB=$(FLAT_TIMING_TOP)/6_final.odb FLAT_TILE_LEF=$(FLAT_TIMING_TILE)/views/$(TILE_LEVEL).lef

# One session: corner, mode, flat or views, SDC, output folder.
flat_timing_session = $(FLAT_TIMING_ENV) FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SESSION=$(3) FLAT_SDC=$(4) \
	FLAT_TILE_VIEW=$(FLAT_TIMING_TILE)/views/$(TILE_LEVEL)_$(1).lib \
	FLAT_REPORT=$(5)/$(1)_$(2).$(3).rpt FLAT_PATHS=$(5)/$(1)_$(2).$(3).paths.rpt \
	taskset -c $(FLAT_TIMING_CPUS) $(PNR_RUN) checks/flat_timing.tcl > $(5)/logs/$(1)_$(2).$(3).log 2>&1

# Summary of the sessions: corners, modes, output folder.
flat_timing_summary = $(FLAT_TIMING_PYTHON) checks/flat_timing.py --folder $(3) --corners $(1) --modes $(2) \
	--tiles $(FLAT_TIMING_TILES) --tile-module $(TILE_LEVEL) --tile-netlist $(FLAT_TIMING_TILE)/final.v \
	--top-netlist $(FLAT_TIMING_TOP)/final.v

.PHONY: check-flat-timing check-flat-timing-case check-flat-timing-port-case
OWN_CHECKS += check-flat-timing
OWN_CHECK_CASES += check-flat-timing-case check-flat-timing-port-case

check-flat-timing:
	@mkdir -p $(FLAT_TIMING_OUT)/logs
	@rm -f $(FLAT_TIMING_OUT)/*.rpt $(FLAT_TIMING_OUT)/summary.txt $(FLAT_TIMING_OUT)/logs/*.log
	@status=0; \
	$(FLAT_TIMING_ENV) FLAT_SESSION=pins FLAT_REPORT=$(FLAT_TIMING_OUT)/pins.rpt taskset -c $(FLAT_TIMING_CPUS) \
		$(PNR_RUN) checks/flat_timing.tcl > $(FLAT_TIMING_OUT)/logs/pins.log 2>&1 || status=1; \
	for corner in $(FLAT_TIMING_CORNERS); do \
		for mode in $(FLAT_TIMING_MODES); do \
			for session in flat views; do \
				echo "flat timing: $$corner $$mode $$session"; \
				$(call flat_timing_session,$${corner},$${mode},$${session},constraints/dbf_top.$${mode}.sdc,$(FLAT_TIMING_OUT)) || status=1; \
			done; \
		done; \
	done; \
	$(call flat_timing_summary,$(FLAT_TIMING_CORNERS),$(FLAT_TIMING_MODES),$(FLAT_TIMING_OUT)) || status=1; \
	exit $$status

# BAD INPUT
# Each case runs the slow corner in function mode on an SDC of its own, and must fail on
# negative slack and for no other reason.
flat_timing_case = mkdir -p $(2)/logs; rm -f $(2)/*.rpt $(2)/summary.txt $(2)/logs/*.log; \
	$(FLAT_TIMING_ENV) FLAT_SESSION=pins FLAT_REPORT=$(2)/pins.rpt taskset -c $(FLAT_TIMING_CPUS) \
		$(PNR_RUN) checks/flat_timing.tcl > $(2)/logs/pins.log 2>&1 || exit 1; \
	for session in flat views; do \
		$(call flat_timing_session,slow,func,$${session},$(1),$(2)) || exit 1; \
	done; \
	! $(call flat_timing_summary,slow,func,$(2)) > /dev/null || exit 1; \
	! grep -E '^FAIL' $(2)/summary.txt | grep -v -E '^FAIL slow func (setup|hold): negative slack'

# The function SDC with the core clock tightened by a larger setup uncertainty.
FLAT_TIMING_CASE := $(FLAT_TIMING_OUT)/case

check-flat-timing-case:
	@$(call flat_timing_case,tests/cases/flat_timing_tight_clock.sdc,$(FLAT_TIMING_CASE))
	@grep -E '^FAIL slow func setup: negative slack' $(FLAT_TIMING_CASE)/summary.txt

# The function SDC with an egress output delay over its budget must fail on the port paths.
FLAT_TIMING_PORT_CASE := $(FLAT_TIMING_OUT)/port_case

check-flat-timing-port-case:
	@$(call flat_timing_case,tests/cases/flat_timing_egress_budget.sdc,$(FLAT_TIMING_PORT_CASE))
	@grep -E '^FAIL slow func setup: negative slack .* port paths .*, worst .* to egress_' $(FLAT_TIMING_PORT_CASE)/summary.txt
