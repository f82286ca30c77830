# RELEASE 1.1 ECO
# The patches in eco/ apply to a copy of the released sources under build/eco, so that rtl/,
# tb/ and designs/ still build release 1.0.
ECO_SOURCE   := build/eco
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_KEY      := $(firstword $(shell cat $(ECO_PATCHES) rtl/*.sv tb/*.sv designs/dbf_top.json \
	2>/dev/null | sha256sum))
ECO_SOURCE_STAMP := $(ECO_SOURCE)/stamps/source.$(ECO_KEY)

.PHONY: eco-source

eco-source: $(ECO_SOURCE_STAMP)

# The design description names the copies, so the patched design is read from build/eco.
$(ECO_SOURCE_STAMP):
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/designs $(ECO_SOURCE)/stamps
	mkdir -p $(ECO_SOURCE)/stamps
	cp -r rtl tb designs $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(ECO_SOURCE)/rtl/#; s#"tb/#"$(ECO_SOURCE)/tb/#' $(ECO_SOURCE)/designs/dbf_top.json \
		> $(ECO_SOURCE)/dbf_top.json
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# Settings and libraries are release 1.0's, so that the two netlists differ only where the
# patch does.
ECO_BUILD  := build/dbf_top_eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS   := $(ECO_BUILD)/logs
ECO_RTL    := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(TOP_RTL))

ECO_KEY_SYNTH := $(call top_key,$(ECO_KEY) $(TOP_KEY_SYNTH),)
ECO_SYNTH_STAMP := $(ECO_STAMPS)/synth.$(ECO_KEY_SYNTH)

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_STAMP)

$(ECO_SYNTH_STAMP): $(ECO_SOURCE_STAMP) $(TILE_ABSTRACT_STAMP)
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	SYNTH_TOP=dbf_top SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIRS=/opt/signoff \
	SYNTH_LIBERTY="$(TOP_LIBERTY)" SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_BLACKBOXES=dbf_tile \
	SYNTH_RESETS="rst_n presetn" SYNTH_NETLIST=$(ECO_BUILD)/synth.v SYNTH_REPORTS=$(ECO_BUILD)/reports \
	SYNTH_STAGES=$(ECO_BUILD)/synth_stages SYNTH_THREADS=$(TOOL_THREADS) \
	$(TOP_PIN) $(SYNTH_RUN) > $(ECO_LOGS)/synth.log 2>&1
	rm -f $(ECO_STAMPS)/synth.* && touch $@

# PLAN
# The difference between the two syntheses, mapped onto the routed release 1.0 netlist.
ECO_START_DB  := $(TOP_BUILD)/6_final.odb
ECO_PLAN      := $(ECO_BUILD)/plan.json
ECO_PLAN_TCL  := $(ECO_BUILD)/plan.tcl
# The clip compare would load the shift decode of the combiner's critical paths, so its cone
# takes only the registers of the layout and copies every gate.
ECO_COPY_CONES := 'u_combiner.gen_beam*saturated_pair*'
ECO_KEY_PLAN  := $(call top_key,$(ECO_KEY_SYNTH) $(TOP_KEY_FINAL) $(ECO_COPY_CONES),scripts/eco_plan.py scripts/plan_to_tcl.py)
ECO_PLAN_STAMP := $(ECO_STAMPS)/plan.$(ECO_KEY_PLAN)

.PHONY: eco-plan eco-route eco-repair eco-final

eco-plan: $(ECO_PLAN_STAMP)

$(ECO_PLAN_STAMP): $(ECO_SYNTH_STAMP) $(TOP_FINAL_STAMP) | $(TOP_TILE_TRACE)
	$(TOP_PIN) python3 scripts/eco_plan.py --old $(TOP_BUILD)/synth.v --new $(ECO_BUILD)/synth.v \
		--layout $(TOP_BUILD)/final.v --def $(TOP_BUILD)/final.def --liberty $(TOP_SS_LIBERTY) $(TOP_SRAM_LIB) $(TOP_TILE_LIB) \
		--lef $(filter-out %tech_1x_201209.lef,$(TOP_GDS_LEF)) --tile-chains $(TOP_TILE_TRACE) \
		--copy-cones $(ECO_COPY_CONES) \
		--out $(ECO_PLAN) --report $(ECO_BUILD)/reports/plan.txt > $(ECO_LOGS)/plan.log 2>&1
	python3 scripts/plan_to_tcl.py $(ECO_PLAN) $(ECO_PLAN_TCL)
	rm -f $(ECO_STAMPS)/plan.* && touch $@

# LAYOUT
ECO_FLOW := flow/dbf_top_eco
ECO_PNR_ENV := $(subst RESULTS_DIR=$(TOP_BUILD),RESULTS_DIR=$(ECO_BUILD),$(TOP_PNR_ENV)) \
	ECO_START=$(ECO_START_DB) ECO_PLAN=$(ECO_PLAN_TCL)

ECO_KEY_ROUTE  := $(call top_key,$(ECO_KEY_PLAN),$(TOP_COMMON) $(ECO_FLOW)/patch.tcl)
ECO_KEY_REPAIR := $(call top_key,$(ECO_KEY_ROUTE),$(TOP_COMMON) $(ECO_FLOW)/repair.tcl)
ECO_KEY_FINAL  := $(call top_key,$(ECO_KEY_REPAIR),$(TOP_COMMON) $(TOP_FLOW)/final.tcl flow/common/gds.py scripts/frozen_except.py)
ECO_ROUTE_STAMP  := $(ECO_STAMPS)/route.$(ECO_KEY_ROUTE)
ECO_REPAIR_STAMP := $(ECO_STAMPS)/repair.$(ECO_KEY_REPAIR)
ECO_FINAL_STAMP  := $(ECO_STAMPS)/final.$(ECO_KEY_FINAL)

eco-route: $(ECO_ROUTE_STAMP)
eco-repair: $(ECO_REPAIR_STAMP)
eco-final: $(ECO_FINAL_STAMP)

$(ECO_ROUTE_STAMP): $(ECO_PLAN_STAMP)
	$(ECO_PNR_ENV) $(TOP_PIN) $(PNR_RUN) $(ECO_FLOW)/patch.tcl > $(ECO_LOGS)/patch.log 2>&1
	rm -f $(ECO_STAMPS)/route.* && touch $@

$(ECO_REPAIR_STAMP): $(ECO_ROUTE_STAMP)
	$(ECO_PNR_ENV) ECO_REPAIR_FROM=2_route ECO_REPAIR_TO=3_repair \
		ECO_CHANGES=$(ECO_BUILD)/eco_changes.tsv $(TOP_PIN) $(PNR_RUN) $(ECO_FLOW)/repair.tcl \
		> $(ECO_LOGS)/repair.log 2>&1
	$(ECO_PNR_ENV) ECO_REPAIR_FROM=3_repair ECO_REPAIR_TO=4_repair \
		ECO_CHANGES="$(ECO_BUILD)/eco_changes.tsv $(ECO_BUILD)/eco_3_repair_changes.tsv" \
		$(TOP_PIN) $(PNR_RUN) $(ECO_FLOW)/repair.tcl > $(ECO_LOGS)/repair_2.log 2>&1
	rm -f $(ECO_STAMPS)/repair.* && touch $@

# The release's final stage writes the views of the repaired database.
$(ECO_FINAL_STAMP): $(ECO_REPAIR_STAMP)
	$(ECO_PNR_ENV) FINAL_FROM=4_repair $(TOP_PIN) $(PNR_RUN) $(TOP_FLOW)/final.tcl > $(ECO_LOGS)/final.log 2>&1
	$(TOP_PIN) $(TOP_PYTHON) flow/common/gds.py --def $(ECO_BUILD)/final.def --top dbf_top \
		--tech $(TOP_PLATFORM)/KLayout/asap7.lyt --lef $(TOP_GDS_LEF) --cells $(TOP_CELL_GDS) $(TOP_TILE_GDS) \
		--out $(ECO_BUILD)/final.gds > $(ECO_LOGS)/gds.log 2>&1
	python3 scripts/frozen_except.py $(ECO_BUILD)/frozen.toml $(ECO_BUILD)/eco_changes.tsv \
		$(ECO_BUILD)/eco_3_repair_changes.tsv $(ECO_BUILD)/eco_4_repair_changes.tsv
	rm -f $(ECO_STAMPS)/final.* && touch $@

# PICTURE
# The ECO's cells in red over the start cells of the spine and the east strip.
.PHONY: eco-image

eco-image: $(ECO_FINAL_STAMP)
	cat $(ECO_BUILD)/eco_changes.tsv $(ECO_BUILD)/eco_3_repair_changes.tsv $(ECO_BUILD)/eco_4_repair_changes.tsv \
		> $(ECO_BUILD)/eco_all_changes.tsv
	python3 scripts/eco_picture.py $(ECO_BUILD)/final.def $(ECO_BUILD)/eco_all_changes.tsv 180,80,397.872,240 \
		$(ECO_BUILD)/eco_cells.svg $(filter-out %tech_1x_201209.lef,$(TOP_GDS_LEF))
	convert $(ECO_BUILD)/eco_cells.svg -resize 900x -colors 16 runs/dbf_top_eco_cells.png
