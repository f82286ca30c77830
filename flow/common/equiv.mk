include tools/equiv.mk

EQUIV_BUILD := build/equiv

# Without a netlist named, the proof takes the database that the layout saved last among
# the stages that match $(2).
equiv_latest = $$(ls -t $(1)/$(2) 2>/dev/null | head -n 1)

.PHONY: tile-equiv top-equiv equiv-case

# TILE
# Scan enable is held low and the scan outputs are left out, because the chains are stitched
# in layout and the RTL ties them off.
TILE_EQUIV_NETLIST ?=
TILE_EQUIV_DIR     ?= $(EQUIV_BUILD)/$(TILE_LEVEL)
TILE_EQUIV_ENV = EQUIV_TOP=$(TILE_LEVEL) EQUIV_DEFINES="$(RTL_DEFINES)" EQUIV_RTL="$(TILE_RTL)" EQUIV_LIBERTY="$(TILE_SS_LIBERTY)" \
	EQUIV_CLOCKS=clk EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVE_PORTS=scan_out \
	EQUIV_STAGES=$(TILE_BUILD)/synth_stages

tile-equiv: $(TILE_PLACE_STAMP)
	$(TILE_EQUIV_ENV) EQUIV_NETLIST=$(or $(TILE_EQUIV_NETLIST),$(call equiv_latest,$(TILE_BUILD),[3-9]_*.odb)) \
		EQUIV_DIR=$(TILE_EQUIV_DIR) $(EQUIV_PROVE)

# TOP
# The tiles are black boxes and the SRAMs are compared at their pins. Each tile's scan inputs
# are put back to the RTL's zero, because a box pin is compared as an output and the stitched
# chains would differ there. The tile's own proof covers these pins with scan enable low.
TOP_EQUIV_NETLIST ?=
TOP_EQUIV_DIR     ?= $(EQUIV_BUILD)/$(TOP_LEVEL)
TOP_EQUIV_SETTINGS = EQUIV_TOP=$(TOP_LEVEL) EQUIV_DEFINES="$(RTL_DEFINES)" EQUIV_LIBERTY="$(TOP_SS_LIBERTY) $(TOP_SRAM_LIB)" \
	EQUIV_BLACKBOXES=$(TILE_LEVEL) EQUIV_CLOCKS="clk pclk" EQUIV_CONSTANTS=scan_en=0 \
	EQUIV_REMOVE_PORTS=scan_out EQUIV_TIES="$(TILE_LEVEL).scan_in=4'b0000"
TOP_EQUIV_ENV = $(TOP_EQUIV_SETTINGS) EQUIV_RTL="$(TOP_RTL)" EQUIV_STAGES=$(TOP_BUILD)/synth_stages

top-equiv: $(TOP_PLACE_STAMP)
	$(TOP_EQUIV_ENV) EQUIV_NETLIST=$(or $(TOP_EQUIV_NETLIST),$(call equiv_latest,$(TOP_BUILD),[3-9]_*.odb)) \
		EQUIV_DIR=$(TOP_EQUIV_DIR) $(EQUIV_PROVE)

# BAD INPUT
# One AND gate of the tile's output path becomes an OR in a copy of the netlist that
# tile-equiv proved last, so tile-equiv runs first. The proof must end with a difference
# (exit 1). An undecided or refused run fails here too.
equiv-case:
	@test -f $(TILE_EQUIV_DIR)/in/source.v || { echo "equiv-case: run tile-equiv first" >&2; exit 1; }
	@mkdir -p $(EQUIV_BUILD)/$(TILE_LEVEL).case
	python3 tests/cases/equiv_and_to_or.py $(TILE_EQUIV_DIR)/in/source.v $(EQUIV_BUILD)/$(TILE_LEVEL).case/and_to_or.v
	status=0; $(TILE_EQUIV_ENV) EQUIV_NETLIST=$(EQUIV_BUILD)/$(TILE_LEVEL).case/and_to_or.v \
		EQUIV_DIR=$(EQUIV_BUILD)/$(TILE_LEVEL).case/run $(EQUIV_PROVE) || status=$$?; test $$status -eq 1
