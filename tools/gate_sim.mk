ifndef SIM
include tools/tools.mk
endif

# GATE-LEVEL SIMULATION
# Netlists run on the kit's cell models with their timing blocks left out. The models are read
# as libraries, so that only the cells in use are built.
GATE_SIM_ARGS    = -nospecify --timescale 1ns/1ps
GATE_SIM_LIBRARY = -v
