ifndef SYNTH
include tools/tools.mk
endif
ifndef TILE_LEVEL
include flow/config.mk
endif

TILE_BUILD    := build/$(TILE_LEVEL)
TILE_FLOW     := flow/dbf_tile
TILE_STAMPS   := $(TILE_BUILD)/stamps
TILE_LOGS     := $(TILE_BUILD)/logs
TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7

TILE_RTL := $(addprefix rtl/,dbf_pkg.sv dbf_tile.sv dbf_config.sv dbf_allpass.sv \
	dbf_stage_coefficient.sv dbf_section.sv dbf_section_sum.sv dbf_recursion.sv \
	dbf_booth_multiplier.sv dbf_carry_save_adder.sv dbf_clock_gate.sv)
TILE_SDC       := constraints/dbf_tile.func.sdc

# Threshold flavours that synthesis and repair may mix. The clock gates that the RTL
# instantiates are RVT cells.
TILE_VTS := L R SL
TILE_SS_LIBERTY := $(foreach vt,$(TILE_VTS),$(addprefix $(TILE_PLATFORM)/lib/NLDM/asap7sc7p5t_,\
	AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib))

# Cells kept out of the tile: the kit's small cells that crowd the router, flops without a
# scan twin, latches, and negative-edge and asynchronous flops. Synthesis also leaves out the
# scan flops, which replace the plain ones after the floorplan, and layout the plain flops.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# STAMPS
# A stage is redone when the content of its inputs changes: each stamp is named by a hash of
# its settings, its files and the stamp of the stage before it.
tile_key = $(firstword $(shell { echo '$(1)'; cat $(2); } | sha256sum))

TILE_COMMON := $(addprefix flow/common/,kit.tcl stage.tcl spares.tcl) $(TILE_FLOW)/setup.tcl
TILE_KEY_SYNTH     := $(call tile_key,$(SYNTH_RUN) $(TILE_VTS) $(TILE_DONT_USE) $(TILE_LEVEL) $(RTL_DEFINES),$(TILE_RTL) $(TILE_SDC) tools/synth.tcl)
TILE_KEY_FLOORPLAN := $(call tile_key,$(TILE_KEY_SYNTH) $(PNR_RUN) $(TILE_DONT_USE),$(TILE_COMMON) flow/common/scan.tcl $(TILE_FLOW)/floorplan.tcl)
TILE_KEY_PLACE     := $(call tile_key,$(TILE_KEY_FLOORPLAN),$(TILE_COMMON) flow/common/scan.tcl flow/common/slice.tcl \
	$(TILE_FLOW)/slice_plan.tcl $(TILE_FLOW)/place.tcl)
TILE_KEY_CLOCK     := $(call tile_key,$(TILE_KEY_PLACE) $(PNR_CTS_ARGS),$(TILE_COMMON) $(TILE_FLOW)/clock.tcl)
TILE_KEY_ROUTE     := $(call tile_key,$(TILE_KEY_CLOCK),$(TILE_COMMON) $(TILE_FLOW)/route.tcl)
TILE_KEY_FINAL     := $(call tile_key,$(TILE_KEY_ROUTE),$(TILE_COMMON) $(TILE_FLOW)/final.tcl flow/common/gds.py)
TILE_KEY_ABSTRACT  := $(call tile_key,$(TILE_KEY_FINAL),$(TILE_COMMON) flow/common/views.tcl $(TILE_SDC))

TILE_SYNTH_STAMP     := $(TILE_STAMPS)/synth.$(TILE_KEY_SYNTH)
TILE_FLOORPLAN_STAMP := $(TILE_STAMPS)/floorplan.$(TILE_KEY_FLOORPLAN)
TILE_PLACE_STAMP     := $(TILE_STAMPS)/place.$(TILE_KEY_PLACE)
TILE_CLOCK_STAMP     := $(TILE_STAMPS)/clock.$(TILE_KEY_CLOCK)
TILE_ROUTE_STAMP     := $(TILE_STAMPS)/route.$(TILE_KEY_ROUTE)
TILE_FINAL_STAMP     := $(TILE_STAMPS)/final.$(TILE_KEY_FINAL)
TILE_ABSTRACT_STAMP  := $(TILE_STAMPS)/abstract.$(TILE_KEY_ABSTRACT)

# ENVIRONMENT OF THE LAYOUT SCRIPTS
# Layout jobs keep to their own cores of the shared machine.
TILE_CPUS ?= 3-5,12-14
TILE_PIN  := taskset -c $(TILE_CPUS)
TILE_PNR_ENV := TILE_LEVEL=$(TILE_LEVEL) RESULTS_DIR=$(TILE_BUILD) PLATFORM_DIR=$(TILE_PLATFORM) FLOW_THREADS=$(TOOL_THREADS) \
	FLOW_CTS_ARGS="$(PNR_CTS_ARGS)" TILE_VTS="$(TILE_VTS)" \
	TILE_DONT_USE="$(TILE_DONT_USE) DFFHQN*" TILE_SDC=$(TILE_SDC)

.PHONY: tile-synth tile-floorplan tile-place tile-clock tile-route tile-final tile-abstract tile-early tile-image tile-eco \
	tile-slices tile-slices-test

tile-synth: $(TILE_SYNTH_STAMP)
tile-floorplan: $(TILE_FLOORPLAN_STAMP)
tile-place: $(TILE_PLACE_STAMP)
tile-clock: $(TILE_CLOCK_STAMP)
tile-route: $(TILE_ROUTE_STAMP)
tile-final: $(TILE_FINAL_STAMP)
tile-abstract: $(TILE_ABSTRACT_STAMP)

# SYNTHESIS
$(TILE_SYNTH_STAMP):
	@mkdir -p $(TILE_STAMPS) $(TILE_LOGS)
	SYNTH_TOP=$(TILE_LEVEL) SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_FILES="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) SYNTH_SDC_DIRS=/opt/signoff \
	SYNTH_LIBERTY="$(TILE_SS_LIBERTY)" SYNTH_DONT_USE="$(TILE_DONT_USE) SDF*" SYNTH_RESETS=rst_n \
	SYNTH_NETLIST=$(TILE_BUILD)/synth.v SYNTH_REPORTS=$(TILE_BUILD)/reports \
	SYNTH_STAGES=$(TILE_BUILD)/synth_stages SYNTH_THREADS=$(TOOL_THREADS) \
	$(TILE_PIN) $(SYNTH_RUN) > $(TILE_LOGS)/synth.log 2>&1
	rm -f $(TILE_STAMPS)/synth.* && touch $@

# LAYOUT
$(TILE_FLOORPLAN_STAMP): $(TILE_SYNTH_STAMP)
	$(TILE_PNR_ENV) $(TILE_PIN) $(PNR_RUN) $(TILE_FLOW)/floorplan.tcl > $(TILE_LOGS)/floorplan.log 2>&1
	rm -f $(TILE_STAMPS)/floorplan.* && touch $@

$(TILE_PLACE_STAMP): $(TILE_FLOORPLAN_STAMP)
	$(TILE_PNR_ENV) $(TILE_PIN) $(PNR_RUN) $(TILE_FLOW)/place.tcl > $(TILE_LOGS)/place.log 2>&1
	rm -f $(TILE_STAMPS)/place.* && touch $@

$(TILE_CLOCK_STAMP): $(TILE_PLACE_STAMP)
	$(TILE_PNR_ENV) $(TILE_PIN) $(PNR_RUN) $(TILE_FLOW)/clock.tcl > $(TILE_LOGS)/clock.log 2>&1
	rm -f $(TILE_STAMPS)/clock.* && touch $@

$(TILE_ROUTE_STAMP): $(TILE_CLOCK_STAMP)
	$(TILE_PNR_ENV) $(TILE_PIN) $(PNR_RUN) $(TILE_FLOW)/route.tcl > $(TILE_LOGS)/route.log 2>&1
	rm -f $(TILE_STAMPS)/route.* && touch $@

# FINAL LAYOUT
# DEF, database, netlist and parasitics of the routed tile, then the GDS with the kit's cell
# layouts merged in.
TILE_PYTHON ?= $(or $(PYTHON_EXE),python3)
TILE_GDS := $(foreach vt,$(TILE_VTS),$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_LEF := $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(TILE_VTS),$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(TILE_FINAL_STAMP): $(TILE_ROUTE_STAMP)
	$(TILE_PNR_ENV) FINAL_FROM=5_route $(TILE_PIN) $(PNR_RUN) $(TILE_FLOW)/final.tcl > $(TILE_LOGS)/final.log 2>&1
	$(TILE_PIN) $(TILE_PYTHON) flow/common/gds.py --def $(TILE_BUILD)/final.def --top $(TILE_LEVEL) \
		--tech $(TILE_PLATFORM)/KLayout/asap7.lyt --lef $(TILE_LEF) --cells $(TILE_GDS) \
		--out $(TILE_BUILD)/final.gds > $(TILE_LOGS)/gds.log 2>&1
	rm -f $(TILE_STAMPS)/final.* && touch $@

# ECO ROUND
# make tile-eco ECO_FROM=4_cts ECO_TO=5_eco [ECO_SPEF_SLOW=... ECO_SPEF_FAST=...]
ECO_FROM ?= 4_cts
ECO_TO   ?= 5_eco

tile-eco: $(TILE_CLOCK_STAMP)
	$(TILE_PNR_ENV) ECO_FROM=$(ECO_FROM) ECO_TO=$(ECO_TO) ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
		$(TILE_PIN) $(PNR_RUN) $(TILE_FLOW)/eco.tcl > $(TILE_LOGS)/eco_$(ECO_TO).log 2>&1

# VIEWS FOR THE TOP
# The abstract and both timing models come from the routed tile with its extracted
# parasitics. Each corner's model is written in a session of its own.
TILE_VIEW_ENV = $(TILE_PNR_ENV) VIEW_STAGE=6_final VIEW_SPEF=$(TILE_BUILD)/6_final.spef \
	VIEW_VTS="$(TILE_VTS)" VIEW_SDC=$(TILE_SDC)

$(TILE_ABSTRACT_STAMP): $(TILE_FINAL_STAMP)
	@mkdir -p $(TILE_BUILD)/views
	$(TILE_VIEW_ENV) VIEW_KIND=lef $(TILE_PIN) $(PNR_RUN) flow/common/views.tcl > $(TILE_LOGS)/abstract_lef.log 2>&1
	$(TILE_VIEW_ENV) VIEW_KIND=slow $(TILE_PIN) $(PNR_RUN) flow/common/views.tcl > $(TILE_LOGS)/abstract_slow.log 2>&1
	$(TILE_VIEW_ENV) VIEW_KIND=fast $(TILE_PIN) $(PNR_RUN) flow/common/views.tcl > $(TILE_LOGS)/abstract_fast.log 2>&1
	$(TILE_VIEW_ENV) VIEW_KIND=typical $(TILE_PIN) $(PNR_RUN) flow/common/views.tcl > $(TILE_LOGS)/abstract_typical.log 2>&1
	rm -f $(TILE_STAMPS)/abstract.* && touch $@

# SLICE CHECK
# Every register of the slice plan lies within 2 um of its site in the routed tile. The test
# moves one register 3 um and expects the check to fail. With TILE_SLICE_READY emptied, both
# read the routed tile in TILE_SLICE_BUILD as it stands and never start a layout run.
TILE_SLICE_BUILD ?= $(TILE_BUILD)
TILE_SLICE_READY ?= $(TILE_FINAL_STAMP)
TILE_SLICE_OUT   ?= build/checks/slices$(if $(RTL_DEFINES),.$(TILE_LEVEL))
TILE_SLICE_CASE_BEAM := $(if $(RTL_DEFINES),1,2)

tile-slices: $(TILE_SLICE_READY)
	python3 scripts/check_slices.py $(TILE_SLICE_BUILD)/final.def $(TILE_SLICE_BUILD)/slice_plan.csv

tile-slices-test: $(TILE_SLICE_READY)
	@mkdir -p $(TILE_SLICE_OUT)
	python3 tests/cases/slice_move_register.py $(TILE_SLICE_BUILD)/final.def $(TILE_SLICE_OUT)/slice_moved.def \
		$(TILE_SLICE_CASE_BEAM)
	! python3 scripts/check_slices.py $(TILE_SLICE_OUT)/slice_moved.def $(TILE_SLICE_BUILD)/slice_plan.csv
	python3 scripts/check_slices.py $(TILE_SLICE_BUILD)/final.def $(TILE_SLICE_BUILD)/slice_plan.csv

# EARLY SIGN-OFF
TILE_EARLY_OUT ?= build/signoff/$(TILE_LEVEL).early

tile-early: $(TILE_PLACE_STAMP)
	signoff run signoff/$(TILE_LEVEL).toml --early $(TILE_BUILD)/3_place.def --out $(TILE_EARLY_OUT)

# PICTURE
tile-image: $(TILE_FINAL_STAMP)
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(TILE_BUILD) PLATFORM_DIR=$(TILE_PLATFORM) IMAGE_STAGE=6_final IMAGE_VTS="$(TILE_VTS)" \
		$(TILE_PIN) openroad -exit flow/common/image.tcl > $(TILE_LOGS)/image.log 2>&1
