ifndef GATE_SIM_ARGS
include tools/gate_sim.mk
endif

# SCAN SHIFT SIMULATION
SCAN_SHIFT_SIM_ARGS    = --top dbf_scan_shift_tb $(GATE_SIM_ARGS) --threads 2
SCAN_SHIFT_SIM_LIBRARY = $(GATE_SIM_LIBRARY)
SCAN_SHIFT_SIM_DEFINE  = +define+
