# TOOLS
SYNTH  ?= gatesyn
PNR    ?= laypnr
SIM    ?= poppy
EQUIV  ?= eqcheck

# Every job on the shared machine keeps to this many threads.
TOOL_THREADS ?= 6

# SYNTHESIS
# tools/synth.tcl reads its settings from the SYNTH_* variables of the environment.
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# LAYOUT
# A flow script runs in one session and exits.
PNR_RUN   = $(PNR) -exit

# Options of the router's own clock tree builder, passed to clock_tree_synthesis.
PNR_CTS_ARGS = -max_skew 30

# SIMULATION AND EQUIVALENCE
SIM_RUN   = $(SIM) sim
EQUIV_RUN = $(EQUIV) --config
