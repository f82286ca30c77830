ifndef SIM
include tools/tools.mk
endif
ifndef TOP_LEVEL
include flow/config.mk
endif
include tools/scan_shift.mk

FLOW_HOME ?= /opt/orfs/flow

SCAN_SHIFT_OUT     := build/checks/scan_shift$(if $(RTL_DEFINES),.$(TOP_LEVEL))
SCAN_SHIFT_TILE    ?= build/$(TILE_LEVEL)/final.v
SCAN_SHIFT_TOP     ?= build/$(TOP_LEVEL)/final.v
SCAN_SHIFT_MODELS  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SHIFT_SEED    ?= 1
SCAN_SHIFT_CPUS    ?= 0-1
SCAN_SHIFT_SECONDS ?= 1800

# Core chains must lie within this spread of the shortest one.
SCAN_SHIFT_BALANCE := 10

SCAN_SHIFT_CELL_LIST := $(SCAN_SHIFT_OUT)/cells/list
SCAN_SHIFT_ENV = SCAN_SHIFT_SIM="$(SIM_RUN) $(SCAN_SHIFT_SIM_ARGS)" SCAN_SHIFT_LIBRARY="$(SCAN_SHIFT_SIM_LIBRARY)" \
	SCAN_SHIFT_DEFINE="$(SCAN_SHIFT_SIM_DEFINE)" SCAN_SHIFT_DEFINES="$(RTL_DEFINES)" \
	SCAN_SHIFT_TILE_MODULE=$(TILE_LEVEL) SCAN_SHIFT_TOP_MODULE=$(TOP_LEVEL) SCAN_SHIFT_CELL_LIST=$(SCAN_SHIFT_CELL_LIST) \
	SCAN_SHIFT_SRAM=models/fakeregfile_64x64.sv SCAN_SHIFT_TB=tb/dbf_scan_shift_tb.sv \
	SCAN_SHIFT_SEED=$(SCAN_SHIFT_SEED) SCAN_SHIFT_CPUS=$(SCAN_SHIFT_CPUS) \
	SCAN_SHIFT_TIME_LIMIT=$(SCAN_SHIFT_SECONDS) SCAN_SHIFT_BALANCE=$(SCAN_SHIFT_BALANCE)

OWN_CHECKS += check-scan-shift
OWN_CHECK_CASES += check-scan-shift-case

.PHONY: check-scan-shift check-scan-shift-tile check-scan-shift-top check-scan-shift-case

check-scan-shift: check-scan-shift-tile check-scan-shift-top

# CELL MODELS
$(SCAN_SHIFT_CELL_LIST): checks/scan_shift.py
	python3 checks/scan_shift.py cells $(SCAN_SHIFT_MODELS) $(@D) $@

# LEVELS
check-scan-shift-tile: $(SCAN_SHIFT_CELL_LIST)
	$(SCAN_SHIFT_ENV) checks/scan_shift.sh $(SCAN_SHIFT_OUT)/tile $(SCAN_SHIFT_TILE)

check-scan-shift-top: $(SCAN_SHIFT_CELL_LIST)
	$(SCAN_SHIFT_ENV) checks/scan_shift.sh $(SCAN_SHIFT_OUT)/top $(SCAN_SHIFT_TILE) $(SCAN_SHIFT_TOP)

# BAD INPUTS
# Copies of the tile netlist with chains broken: the scan inputs of two flops in the middle of
# chains 0 and 1 swapped, and one flop of chain 2 with its scan enable tied low, which the
# netlist trace cannot see. Each run must fail for its own reason, not for a missing file.
SCAN_SHIFT_CASES := $(SCAN_SHIFT_OUT)/cases

check-scan-shift-case: $(SCAN_SHIFT_CELL_LIST)
	@test -f $(SCAN_SHIFT_TILE) || { echo "scan shift: no netlist $(SCAN_SHIFT_TILE)" >&2; exit 1; }
	@rm -rf $(SCAN_SHIFT_CASES) && mkdir -p $(SCAN_SHIFT_CASES)
	python3 checks/scan_shift.py trace $(SCAN_SHIFT_TILE) $(TILE_LEVEL) $(SCAN_SHIFT_CASES)/$(TILE_LEVEL).json \
		$(SCAN_SHIFT_CASES)/plusargs > $(SCAN_SHIFT_CASES)/trace.log
	python3 tests/cases/scan_shift_break.py swap $(SCAN_SHIFT_TILE) $(SCAN_SHIFT_CASES)/$(TILE_LEVEL).json \
		$(SCAN_SHIFT_CASES)/swap.v
	! $(SCAN_SHIFT_ENV) checks/scan_shift.sh $(SCAN_SHIFT_CASES)/swap $(SCAN_SHIFT_CASES)/swap.v
	grep -q '^FAIL chain 0: netlist trace stops' $(SCAN_SHIFT_CASES)/swap/report.txt
	grep -Eq '^FAIL chain 0: (the marker did not come out|.* bits differ)' $(SCAN_SHIFT_CASES)/swap/report.txt
	python3 tests/cases/scan_shift_break.py enable $(SCAN_SHIFT_TILE) $(SCAN_SHIFT_CASES)/$(TILE_LEVEL).json \
		$(SCAN_SHIFT_CASES)/enable.v
	! $(SCAN_SHIFT_ENV) checks/scan_shift.sh $(SCAN_SHIFT_CASES)/enable $(SCAN_SHIFT_CASES)/enable.v
	grep -q '^FAIL chain 2: ' $(SCAN_SHIFT_CASES)/enable/report.txt
	! grep -q 'netlist trace stops' $(SCAN_SHIFT_CASES)/enable/report.txt
