# RELEASE 2.1.1 METAL FIX
# The patches in eco/ apply to a copy of release 2.1's sources under build/eco, so that rtl/,
# tb/ and designs/ still build release 2.1's top, whose routed database the fix starts from.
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
# Release 2.1's script, settings and libraries. The netlist is the reference that sign-off's
# equivalence check proves the patched layout against, and the gate list is read beside it.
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

# PATCH
# The gate list enters release 2.1's final database: spares picked, their ties freed and their
# pins connected, the clock tap and scan link chosen, and the touched nets' wiring removed.
ECO_FLOW     := flow/dbf_top_eco
ECO_START_DB := $(TOP_BUILD)/6_final.odb
ECO_PNR_ENV  := $(subst RESULTS_DIR=$(TOP_BUILD),RESULTS_DIR=$(ECO_BUILD),$(TOP_PNR_ENV)) \
	ECO_START=$(ECO_START_DB) ECO_START_SPEF=$(TOP_BUILD)/6_final.spef ECO_GATES=$(ECO_FLOW)/gates.txt \
	ECO_NET_LAYERS=$(ECO_BUILD)/net_layers.tsv PNR_HOOKS=$(PNR_HOOKS)

ECO_KEY_PATCH := $(call top_key,$(TOP_KEY_FINAL),$(TOP_COMMON) $(ECO_FLOW)/patch.tcl $(ECO_FLOW)/gates.txt \
	scripts/net_layers.py)
ECO_PATCH_STAMP := $(ECO_STAMPS)/patch.$(ECO_KEY_PATCH)

.PHONY: eco-patch

eco-patch: $(ECO_PATCH_STAMP)

$(ECO_PATCH_STAMP): $(TOP_FINAL_STAMP)
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	python3 scripts/net_layers.py $(TOP_BUILD)/final.def $(ECO_BUILD)/net_layers.tsv
	$(ECO_PNR_ENV) $(TOP_PIN) $(PNR_RUN) $(ECO_FLOW)/patch.tcl > $(ECO_LOGS)/patch.log 2>&1
	rm -f $(ECO_STAMPS)/patch.* && touch $@

# EQUIVALENCE
# The fix's last database against the patched RTL, with release 2.1's settings of the top's
# proof but no hints: the stages of the patched synthesis name other nets than release 2.1's
# netlist does, and with them the search ended undecided.
ECO_EQUIV_NETLIST ?=
ECO_EQUIV_DIR     ?= $(EQUIV_BUILD)/dbf_top_eco

.PHONY: eco-equiv

eco-equiv: $(ECO_SOURCE_STAMP) $(ECO_PATCH_STAMP)
	$(TOP_EQUIV_SETTINGS) EQUIV_RTL="$(ECO_RTL)" EQUIV_STAGES= \
		EQUIV_NETLIST=$(or $(ECO_EQUIV_NETLIST),$(call equiv_latest,$(ECO_BUILD),[1-9]_*.odb)) \
		EQUIV_DIR=$(ECO_EQUIV_DIR) $(EQUIV_PROVE)

# ROUTE
# Only the touched nets are routed, on M2 to M4, with every other net held as a fixed obstacle.
# The splice then puts their wiring into the patched DEF and fails if anything else differs
# from release 2.1's DEF.
ECO_LAYERS := M2-M4

ECO_KEY_ROUTE := $(call top_key,$(ECO_KEY_PATCH) $(ECO_LAYERS),$(TOP_COMMON) $(ECO_FLOW)/route.tcl $(PNR_HOOKS) \
	scripts/def_splice.py)
ECO_ROUTE_STAMP := $(ECO_STAMPS)/route.$(ECO_KEY_ROUTE)

.PHONY: eco-route

eco-route: $(ECO_ROUTE_STAMP)

$(ECO_ROUTE_STAMP): $(ECO_PATCH_STAMP)
	$(ECO_PNR_ENV) ECO_DEF=$(ECO_BUILD)/1_patch.def ECO_NETS=$(ECO_BUILD)/touched_nets.txt ECO_LAYERS=$(ECO_LAYERS) \
		$(TOP_PIN) $(PNR_RUN) $(ECO_FLOW)/route.tcl > $(ECO_LOGS)/route.log 2>&1
	$(TOP_PIN) python3 scripts/def_splice.py --start $(TOP_BUILD)/final.def --patched $(ECO_BUILD)/1_patch.def \
		--routed $(ECO_BUILD)/eco_route.def --nets $(ECO_BUILD)/touched_nets.txt --out $(ECO_BUILD)/2_route.def \
		> $(ECO_LOGS)/splice.log 2>&1
	rm -f $(ECO_STAMPS)/route.* && touch $@

# FINAL LAYOUT
# Database, DEF, netlist and parasitics of the spliced DEF, and the GDS as release 2.1's top
# gets it.
ECO_KEY_FINAL := $(call top_key,$(ECO_KEY_ROUTE),$(TOP_COMMON) $(ECO_FLOW)/final.tcl flow/common/gds.py)
ECO_FINAL_STAMP := $(ECO_STAMPS)/final.$(ECO_KEY_FINAL)

.PHONY: eco-final

eco-final: $(ECO_FINAL_STAMP)

$(ECO_FINAL_STAMP): $(ECO_ROUTE_STAMP)
	$(ECO_PNR_ENV) ECO_DEF=$(ECO_BUILD)/2_route.def $(TOP_PIN) $(PNR_RUN) $(ECO_FLOW)/final.tcl > $(ECO_LOGS)/final.log 2>&1
	$(TOP_PIN) $(TOP_PYTHON) flow/common/gds.py --def $(ECO_BUILD)/final.def --top dbf_top \
		--tech $(TOP_PLATFORM)/KLayout/asap7.lyt --lef $(TOP_GDS_LEF) --cells $(TOP_CELL_GDS) $(TOP_TILE_GDS) \
		--out $(ECO_BUILD)/final.gds > $(ECO_LOGS)/gds.log 2>&1
	rm -f $(ECO_STAMPS)/final.* && touch $@

# NEW PATHS
# Setup and hold at every pin that the patch drives, at both corners in both modes.
.PHONY: eco-paths

eco-paths: $(ECO_FINAL_STAMP)
	for corner in slow fast; do for mode in func shift; do \
		$(ECO_PNR_ENV) ECO_CORNER=$$corner ECO_MODE=$$mode $(TOP_PIN) $(PNR_RUN) $(ECO_FLOW)/paths.tcl \
			> $(ECO_LOGS)/paths_$$corner.$$mode.log 2>&1 || exit 1; \
		echo "$$corner $$mode:"; cat $(ECO_BUILD)/reports/new_paths.$$corner.$$mode.txt; \
	done; done

# PICTURE
# The control unit of the patched top: used spares red, moved pins' cells purple, free spares
# pink, other cells grey, and the touched nets' new wiring by layer (M2 blue, M3 green, M4
# orange).
ECO_PICTURE_AREA := 236,118,312,156

.PHONY: eco-image

eco-image: $(ECO_FINAL_STAMP)
	@mkdir -p $(ECO_BUILD)/picture
	python3 scripts/eco_picture.py $(ECO_BUILD)/final.def $(ECO_BUILD)/spares_used.tsv $(ECO_BUILD)/touched_nets.txt \
		$(ECO_PICTURE_AREA) $(ECO_BUILD)/picture/eco_cells.svg $(filter-out %tech_1x_201209.lef,$(TOP_GDS_LEF))
	convert $(ECO_BUILD)/picture/eco_cells.svg -resize 900x PNG8:runs/dbf_top_release_2.1.1_eco.png
