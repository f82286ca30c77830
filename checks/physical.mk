ifndef PNR_RUN
include tools/tools.mk
endif
ifndef TOP_LEVEL
include flow/config.mk
endif

PHYSICAL_OUT      := build/checks/physical$(if $(RTL_DEFINES),.$(TOP_LEVEL))
PHYSICAL_TILE     ?= build/$(TILE_LEVEL)
PHYSICAL_TOP      ?= build/$(TOP_LEVEL)
PHYSICAL_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
PHYSICAL_PYTHON   ?= python3

# The checks keep to their own core on the shared machine.
PHYSICAL_CPUS ?= 14
PHYSICAL_PIN  := taskset -c $(PHYSICAL_CPUS)

# Flops in each of the tile's four chains, as the top's flow counts them.
PHYSICAL_TILE_CHAIN = $$(( $$(grep -cE '^\s*(DFFHQN|SDFH)x' $(PHYSICAL_TILE)/synth.v) / 4 ))

.PHONY: check-slvt check-slvt-case check-routed-floorplan check-routed-floorplan-case check-clock-report

OWN_CHECKS += check-slvt check-routed-floorplan check-clock-report
OWN_CHECK_CASES += check-slvt-case check-routed-floorplan-case

# SLVT SHARE
# Standard cells of each level's final netlist, at most 35% SLVT. The flow writes the netlist
# without fill and taps, and the tiles and delay-line macros are left out of the top's count.
check-slvt: $(PHYSICAL_TILE)/final.v $(PHYSICAL_TOP)/final.v
	@mkdir -p $(PHYSICAL_OUT)
	$(PHYSICAL_PIN) $(PHYSICAL_PYTHON) checks/slvt_share.py $^ > $(PHYSICAL_OUT)/slvt.txt; \
		status=$$?; cat $(PHYSICAL_OUT)/slvt.txt; exit $$status

# Three of five logic cells are SLVT. The taps, fill and macro of the case would bring the
# share under the limit if they were counted.
check-slvt-case:
	@mkdir -p $(PHYSICAL_OUT)
	! $(PHYSICAL_PIN) $(PHYSICAL_PYTHON) checks/slvt_share.py tests/cases/slvt_heavy.v > $(PHYSICAL_OUT)/slvt_case.txt
	grep -E '^FAIL slvt_share slvt_heavy: [0-9.]+% SLVT' $(PHYSICAL_OUT)/slvt_case.txt

# ROUTED FLOORPLAN
# The floorplan checks again on each level's routed database: utilization, outline, keep-out
# cells and wires on every layer, channel widths and the cells in them.
PHYSICAL_FLOORPLAN = PLATFORM_DIR=$(PHYSICAL_PLATFORM) $(PHYSICAL_PIN) $(PNR_RUN) scripts/check_floorplan.tcl

check-routed-floorplan: $(PHYSICAL_TILE)/6_final.odb $(PHYSICAL_TOP)/6_final.odb
	@mkdir -p $(PHYSICAL_OUT)
	status=0; \
	CHECK_LEVEL=tile CHECK_DB=$(PHYSICAL_TILE)/6_final.odb $(PHYSICAL_FLOORPLAN) \
		> $(PHYSICAL_OUT)/routed_floorplan_tile.log 2>&1 || status=1; \
	CHECK_LEVEL=top CHECK_DB=$(PHYSICAL_TOP)/6_final.odb CHECK_TILE_CHAIN=$(PHYSICAL_TILE_CHAIN) $(PHYSICAL_FLOORPLAN) \
		> $(PHYSICAL_OUT)/routed_floorplan_top.log 2>&1 || status=1; \
	grep -hE '^(FLOORPLAN CHECK|PASS|FAIL|Error)' $(PHYSICAL_OUT)/routed_floorplan_tile.log $(PHYSICAL_OUT)/routed_floorplan_top.log; \
	exit $$status

# A copy of the routed top with an M3 wire in the keep-out and a buffer in the first channel
# of the north row. Both must be found.
PHYSICAL_CASE_DB := $(PHYSICAL_OUT)/routed_floorplan_case.odb

check-routed-floorplan-case: $(PHYSICAL_TOP)/6_final.odb
	@mkdir -p $(PHYSICAL_OUT)
	CASE_SOURCE=$< CASE_DB=$(PHYSICAL_CASE_DB) $(PHYSICAL_PIN) $(PNR_RUN) tests/cases/routed_floorplan_keepout.tcl \
		> $(PHYSICAL_OUT)/routed_floorplan_case_edit.log 2>&1
	! CHECK_LEVEL=top CHECK_DB=$(PHYSICAL_CASE_DB) CHECK_TILE_CHAIN=$(PHYSICAL_TILE_CHAIN) $(PHYSICAL_FLOORPLAN) \
		> $(PHYSICAL_OUT)/routed_floorplan_case.log 2>&1
	rm -f $(PHYSICAL_CASE_DB)
	grep -E '^FAIL keepout_wires .*case_keepout_wire M3' $(PHYSICAL_OUT)/routed_floorplan_case.log
	grep -E '^FAIL channels .*case_channel_buffer' $(PHYSICAL_OUT)/routed_floorplan_case.log

# CLOCK REPORT
# Arrival and skew at each level's clock sinks at SS and FF, on the routed database with its
# extracted parasitics, and the counts of tree and hold buffers. It has no limit and fails
# only where it can't run.
check-clock-report: $(PHYSICAL_TILE)/6_final.odb $(PHYSICAL_TILE)/6_final.spef $(PHYSICAL_TOP)/6_final.odb $(PHYSICAL_TOP)/6_final.spef
	@mkdir -p $(PHYSICAL_OUT)
	for level in tile top; do \
		build=$(PHYSICAL_TILE); [ $$level = top ] && build=$(PHYSICAL_TOP); \
		for corner in slow fast; do \
			report=$(PHYSICAL_OUT)/clock_$${level}_$$corner.txt; \
			REPORT_LEVEL=$$level REPORT_CORNER=$$corner REPORT_DB=$$build/6_final.odb REPORT_SPEF=$$build/6_final.spef \
			TILE_LIB=$(PHYSICAL_TILE)/views/$(TILE_LEVEL)_$$corner.lib PLATFORM_DIR=$(PHYSICAL_PLATFORM) \
			$(PHYSICAL_PIN) $(PNR_RUN) scripts/clock_report.tcl > $$report 2>&1 \
				|| { grep -E '^(FAIL|Error|\[ERROR)' $$report; exit 1; }; \
			grep -q '^END CLOCK REPORT' $$report || { echo "FAIL clock report: $$report ends early"; exit 1; }; \
			sed -n '/^CLOCK REPORT/,/^END CLOCK REPORT/p' $$report; \
		done; \
	done
