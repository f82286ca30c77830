ifndef SIM
include tools/tools.mk
endif

# SCAN SHIFT SIMULATION
# Netlists run on the kit's cell models with their timing blocks left out. The models are read
# as libraries, so that only the cells in use are built.
SCAN_SHIFT_SIM_ARGS    = --top dbf_scan_shift_tb -nospecify --timescale 1ns/1ps --threads 2
SCAN_SHIFT_SIM_LIBRARY = -v
SCAN_SHIFT_SIM_DEFINE  = +define+
