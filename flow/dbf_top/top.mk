ifndef SYNTH
include tools/tools.mk
endif
ifndef TOP_LEVEL
include flow/config.mk
endif

FLOW_HOME ?= /opt/orfs/flow

TOP_BUILD    := build/$(TOP_LEVEL)
TOP_FLOW     := flow/dbf_top
# Each top level has a floorplan and settings of its own, and shares the scripts of the other
# stages under TOP_FLOW.
TOP_LEVEL_FLOW := flow/$(TOP_LEVEL)
TOP_STAMPS   := $(TOP_BUILD)/stamps
TOP_LOGS     := $(TOP_BUILD)/logs
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7

# The tile is a black box of the top, timed by its slow view once that exists.
TOP_RTL       := $(addprefix rtl/,dbf_pkg.sv dbf_clock_gate.sv dbf_sync2.sv dbf_reset_sync.sv \
	dbf_sram_64x64.sv dbf_window_select.sv dbf_delay_line.sv dbf_ingress.sv \
	dbf_carry_save_adder.sv dbf_prefix_adder.sv dbf_combiner.sv \
	dbf_revision.sv dbf_apb_regs.sv dbf_bridge_core.sv dbf_core_regs.sv dbf_config_bus.sv dbf_control.sv \
	dbf_tile.sv dbf_top.sv)
TOP_SDC       := constraints/dbf_top.func.sdc
TOP_SHIFT_SDC := constraints/dbf_top.shift.sdc
TOP_TILE_LEF  := build/$(TILE_LEVEL)/views/$(TILE_LEVEL).lef
TOP_TILE_LIB  := build/$(TILE_LEVEL)/views/$(TILE_LEVEL)_slow.lib
TOP_TILE_FAST_LIB := build/$(TILE_LEVEL)/views/$(TILE_LEVEL)_fast.lib
TOP_SRAM_LIB  := $(TOP_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
TOP_TILE_GDS  := build/$(TILE_LEVEL)/final.gds

TOP_VTS := L R SL
TOP_SS_LIBERTY := $(foreach vt,$(TOP_VTS),$(addprefix $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_,\
	AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib))
TOP_LIBERTY = $(TOP_SS_LIBERTY) $(wildcard $(TOP_TILE_LIB)) $(TOP_SRAM_LIB)

# The reset synchronizers keep their asynchronous flops; every other register must have a
# scan twin, so negative-edge flops, latches and DFFHQx4 stay out.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*

# The tile's flops over its four chains, rounded down, counted from its netlist when a recipe
# runs. The floorplan check counts each tile chain so.
TOP_TILE_CHAIN = $$(( $$(grep -cE '^\s*(DFFHQN|SDFH)x' build/$(TILE_LEVEL)/synth.v) / 4 ))

# Stages in each of the tile's chains, in chain order, traced through its routed netlist. The
# chains differ by a flop, so the top's stitcher weighs each by its own count.
TOP_TILE_TRACE  := $(TOP_BUILD)/tile_chains.json
TOP_TILE_STAGES = $$(python3 -c 'import json, sys; print(*[chain["stages"] for chain in json.load(open(sys.argv[1]))["chains"]])' $(TOP_TILE_TRACE))

# The layout jobs keep to their own cores on the shared machine.
TOP_CPUS ?= 6-11
TOP_PIN  := taskset -c $(TOP_CPUS)

# The final layout is taken from the hold ECO round on the routed stage.
TOP_FINAL_FROM ?= 5_eco

# STAMPS
# A stage is redone when the content of its inputs changes: each stamp is named by a hash of
# its settings, its files and the key of the stage before it.
top_key = $(firstword $(shell { echo '$(1)'; cat $(2) 2>/dev/null; } | sha256sum))

# The tile's views enter by the tile's own key where its make fragment is loaded, else by
# their content.
TOP_COMMON := $(addprefix flow/common/,kit.tcl stage.tcl spares.tcl) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/geometry.tcl \
	$(TOP_LEVEL_FLOW)/settings.tcl
TOP_KEY_TILE      := $(or $(TILE_KEY_ABSTRACT),$(call top_key,,$(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB)))
TOP_KEY_SYNTH     := $(call top_key,$(TOP_VTS) $(TOP_DONT_USE) $(TOP_KEY_TILE) $(TOP_LEVEL) $(RTL_DEFINES),$(TOP_RTL) $(TOP_SDC) \
	tools/synth.tcl tools/tools.mk)
TOP_KEY_FLOORPLAN := $(call top_key,$(TOP_KEY_SYNTH),$(TOP_COMMON) flow/common/scan.tcl $(TOP_LEVEL_FLOW)/floorplan.tcl $(TOP_FLOW)/grid.tcl)
TOP_KEY_PLACE     := $(call top_key,$(TOP_KEY_FLOORPLAN),$(TOP_COMMON) flow/common/scan.tcl \
	$(TOP_FLOW)/scan.tcl $(TOP_FLOW)/place.tcl)
TOP_KEY_CLOCK     := $(call top_key,$(TOP_KEY_PLACE) $(PNR_CTS_ARGS),$(TOP_COMMON) $(TOP_FLOW)/scan.tcl $(TOP_FLOW)/clock.tcl)

TOP_SYNTH_STAMP     := $(TOP_STAMPS)/synth.$(TOP_KEY_SYNTH)
TOP_FLOORPLAN_STAMP := $(TOP_STAMPS)/floorplan.$(TOP_KEY_FLOORPLAN)
TOP_PLACE_STAMP     := $(TOP_STAMPS)/place.$(TOP_KEY_PLACE)
TOP_KEY_ROUTE     := $(call top_key,$(TOP_KEY_CLOCK) $(PNR_HOLD_ARGS),$(TOP_COMMON) $(TOP_FLOW)/route.tcl)
TOP_KEY_ECO       := $(call top_key,$(TOP_KEY_ROUTE),$(TOP_COMMON) $(TOP_FLOW)/eco.tcl)
# The tile's GDS enters by the tile's key, which the synthesis key holds, since the file does
# not exist yet when make reads this on a clean build.
TOP_KEY_FINAL     := $(call top_key,$(TOP_KEY_ECO) $(TOP_FINAL_FROM),$(TOP_COMMON) $(TOP_FLOW)/final.tcl \
	flow/common/gds.py)

TOP_CLOCK_STAMP     := $(TOP_STAMPS)/clock.$(TOP_KEY_CLOCK)
TOP_ROUTE_STAMP     := $(TOP_STAMPS)/route.$(TOP_KEY_ROUTE)
TOP_ECO_STAMP       := $(TOP_STAMPS)/eco.$(TOP_KEY_ECO)
TOP_FINAL_STAMP     := $(TOP_STAMPS)/final.$(TOP_KEY_FINAL)

# ENVIRONMENT OF THE LAYOUT SCRIPTS
TOP_PNR_ENV := TOP_LEVEL=$(TOP_LEVEL) TILE_LEVEL=$(TILE_LEVEL) RESULTS_DIR=$(TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) FLOW_THREADS=$(TOOL_THREADS) \
	FLOW_CTS_ARGS="$(PNR_CTS_ARGS)" FLOW_HOLD_ARGS="$(PNR_HOLD_ARGS)" \
	TOP_NETLIST=$(TOP_BUILD)/synth.v TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) \
	TILE_CHAIN_LENGTH=$(TOP_TILE_CHAIN)

.PHONY: top-synth top-floorplan top-place top-clock top-route top-eco top-final top-clock-report top-early top-image top-route-image \
	floorplan-check-top floorplan-check-tile floorplan-check-case

top-synth: $(TOP_SYNTH_STAMP)
top-floorplan: $(TOP_FLOORPLAN_STAMP)
top-place: $(TOP_PLACE_STAMP)
top-clock: $(TOP_CLOCK_STAMP)
top-route: $(TOP_ROUTE_STAMP)
top-eco: $(TOP_ECO_STAMP)
top-final: $(TOP_FINAL_STAMP)

# SYNTHESIS
$(TOP_SYNTH_STAMP): $(TILE_ABSTRACT_STAMP)
	@mkdir -p $(TOP_STAMPS) $(TOP_LOGS)
	SYNTH_TOP=$(TOP_LEVEL) SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIRS=/opt/signoff \
	SYNTH_LIBERTY="$(TOP_LIBERTY)" SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_BLACKBOXES=$(TILE_LEVEL) \
	SYNTH_RESETS="rst_n presetn" SYNTH_NETLIST=$(TOP_BUILD)/synth.v SYNTH_REPORTS=$(TOP_BUILD)/reports \
	SYNTH_STAGES=$(TOP_BUILD)/synth_stages SYNTH_THREADS=$(TOOL_THREADS) \
	$(TOP_PIN) $(SYNTH_RUN) > $(TOP_LOGS)/synth.log 2>&1
	rm -f $(TOP_STAMPS)/synth.* && touch $@

# LAYOUT
$(TOP_FLOORPLAN_STAMP): $(TOP_SYNTH_STAMP)
	$(TOP_PNR_ENV) $(TOP_PIN) $(PNR_RUN) $(TOP_LEVEL_FLOW)/floorplan.tcl > $(TOP_LOGS)/floorplan.log 2>&1
	rm -f $(TOP_STAMPS)/floorplan.* && touch $@

$(TOP_TILE_TRACE): $(TILE_ABSTRACT_STAMP) checks/scan_shift.py
	@mkdir -p $(TOP_LOGS)
	$(TOP_PIN) python3 checks/scan_shift.py trace build/$(TILE_LEVEL)/final.v $(TILE_LEVEL) $@ $(TOP_BUILD)/tile_chains.plusargs \
		> $(TOP_LOGS)/tile_chains.log

# The trace is ordered only: the tile's own key already stands in the stages' keys.
$(TOP_PLACE_STAMP): $(TOP_FLOORPLAN_STAMP) | $(TOP_TILE_TRACE)
	$(TOP_PNR_ENV) TILE_CHAIN_STAGES="$(TOP_TILE_STAGES)" $(TOP_PIN) $(PNR_RUN) $(TOP_FLOW)/place.tcl > $(TOP_LOGS)/place.log 2>&1
	rm -f $(TOP_STAMPS)/place.* && touch $@

$(TOP_CLOCK_STAMP): $(TOP_PLACE_STAMP)
	$(TOP_PNR_ENV) $(TOP_PIN) $(PNR_RUN) $(TOP_FLOW)/clock.tcl > $(TOP_LOGS)/clock.log 2>&1
	rm -f $(TOP_STAMPS)/clock.* && touch $@

$(TOP_ROUTE_STAMP): $(TOP_CLOCK_STAMP)
	$(TOP_PNR_ENV) $(TOP_PIN) $(PNR_RUN) $(TOP_FLOW)/route.tcl > $(TOP_LOGS)/route.log 2>&1
	rm -f $(TOP_STAMPS)/route.* && touch $@

# FINAL LAYOUT
# DEF, database, netlist and parasitics, then the GDS from the kit's cell layouts and the
# tile's own GDS. The delay-line macros have no layout in the kit and stay black boxes.
TOP_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_CELL_GDS := $(foreach vt,$(TOP_VTS),$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_GDS_LEF := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(TOP_VTS),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TOP_PLATFORM)/lef/fakeregfile_64x64.lef $(TOP_TILE_LEF)

# HOLD ECO
$(TOP_ECO_STAMP): $(TOP_ROUTE_STAMP)
	$(TOP_PNR_ENV) $(TOP_PIN) $(PNR_RUN) $(TOP_FLOW)/eco.tcl > $(TOP_LOGS)/eco.log 2>&1
	rm -f $(TOP_STAMPS)/eco.* && touch $@

$(TOP_FINAL_STAMP): $(TOP_ECO_STAMP)
	$(TOP_PNR_ENV) FINAL_FROM=$(TOP_FINAL_FROM) $(TOP_PIN) $(PNR_RUN) $(TOP_FLOW)/final.tcl > $(TOP_LOGS)/final.log 2>&1
	$(TOP_PIN) $(TOP_PYTHON) flow/common/gds.py --def $(TOP_BUILD)/final.def --top $(TOP_LEVEL) \
		--tech $(TOP_PLATFORM)/KLayout/asap7.lyt --lef $(TOP_GDS_LEF) --cells $(TOP_CELL_GDS) $(TOP_TILE_GDS) \
		--out $(TOP_BUILD)/final.gds > $(TOP_LOGS)/gds.log 2>&1
	rm -f $(TOP_STAMPS)/final.* && touch $@

# CLOCK REPORT
# Latency and skew at the top's registers, the tiles' clock pins and the macros, read from a
# stage's DEF at both corners, on extracted parasitics where the stage has them.
TOP_REPORT_STAGE ?= 6_final

top-clock-report:
	for corner in slow fast; do \
		REPORT_DEF=$(TOP_BUILD)/$(TOP_REPORT_STAGE).def REPORT_SPEF=$(wildcard $(TOP_BUILD)/$(TOP_REPORT_STAGE).spef) \
		REPORT_CORNER=$$corner PLATFORM_DIR=$(TOP_PLATFORM) TILE_LEF=$(TOP_TILE_LEF) \
		TILE_LIB=build/$(TILE_LEVEL)/views/$(TILE_LEVEL)_$$corner.lib \
		$(TOP_PIN) openroad -exit -no_init scripts/clock_report.tcl \
		> $(TOP_BUILD)/reports/$(TOP_REPORT_STAGE).clock_$$corner.txt 2>&1 || exit 1; \
		grep -A40 '^CLOCK REPORT' $(TOP_BUILD)/reports/$(TOP_REPORT_STAGE).clock_$$corner.txt; \
	done

# CHECKS
TOP_EARLY_OUT ?= build/signoff/$(TOP_LEVEL).early

top-early: $(TOP_PLACE_STAMP)
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_BUILD)/3_place.def --out $(TOP_EARLY_OUT)

# FLOORPLAN CHECKS
# The placed design of each level against its floorplan and scan plan. The configuration's
# case under tests/cases must fail.
TOP_CHECK := PLATFORM_DIR=$(TOP_PLATFORM) openroad -exit -no_init scripts/check_floorplan.tcl
TOP_CHECK_CASE_dbf_top    := tests/cases/check_floorplan_unflipped.def
TOP_CHECK_CASE_dbf_b2_top := tests/cases/check_floorplan_b2_stacked.def

floorplan-check-top: $(TOP_PLACE_STAMP)
	CHECK_LEVEL=top CHECK_DEF=$(TOP_BUILD)/3_place.def CHECK_LEFS=$(TOP_TILE_LEF) \
		CHECK_TILE_CHAIN=$(TOP_TILE_CHAIN) $(TOP_CHECK) > $(TOP_LOGS)/check_floorplan.log 2>&1 \
		|| { grep -E '^(PASS|FAIL)' $(TOP_LOGS)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(TOP_LOGS)/check_floorplan.log

floorplan-check-tile:
	@mkdir -p $(TOP_LOGS)
	CHECK_LEVEL=tile CHECK_DEF=build/$(TILE_LEVEL)/3_place.def $(TOP_CHECK) > $(TOP_LOGS)/check_floorplan_tile.log 2>&1 \
		|| { grep -E '^(PASS|FAIL)' $(TOP_LOGS)/check_floorplan_tile.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(TOP_LOGS)/check_floorplan_tile.log

floorplan-check-case:
	@mkdir -p $(TOP_LOGS)
	! CHECK_LEVEL=top CHECK_DEF=$(TOP_CHECK_CASE_$(TOP_LEVEL)) CHECK_LEFS=$(TOP_TILE_LEF) \
		CHECK_TILE_CHAIN=$(TOP_TILE_CHAIN) $(TOP_CHECK) > $(TOP_LOGS)/check_floorplan_case.log 2>&1
	@grep -E '^FAIL' $(TOP_LOGS)/check_floorplan_case.log

# PICTURE
# Cells only show at about 0.2 um a pixel, so the picture is drawn large and then reduced.
top-image: $(TOP_PLACE_STAMP)
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) IMAGE_STAGE=3_place \
		IMAGE_LEFS="$(TOP_TILE_LEF)" IMAGE_FILE=$(TOP_BUILD)/3_place.png \
		openroad -exit $(TOP_FLOW)/image.tcl > $(TOP_LOGS)/image.log 2>&1
	convert $(TOP_BUILD)/3_place.png -resize 900x -colors 64 runs/$(TOP_LEVEL)_placed.png

# The routed picture shows the signal layers and leaves M1 and the supply layers out.
top-route-image: $(TOP_FINAL_STAMP)
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) IMAGE_STAGE=6_final \
		IMAGE_LEFS="$(TOP_TILE_LEF)" IMAGE_FILE=$(TOP_BUILD)/6_final.png IMAGE_HIDE="M1 M8 M9 V7 V8" \
		openroad -exit $(TOP_FLOW)/image.tcl > $(TOP_LOGS)/route_image.log 2>&1
	convert $(TOP_BUILD)/6_final.png -resize 900x -colors 64 runs/$(TOP_LEVEL)_routed.png
