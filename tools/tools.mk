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

# Options of the router's hold repair on global routes. Without this one it also pads ends that
# already meet the margin, which took about 2,000 delay cells at the top.
PNR_HOLD_ARGS = -hold_missed_only

# SIMULATION AND EQUIVALENCE
SIM_RUN   = $(SIM) sim
SIM_DEFINE = +define+
EQUIV_RUN = $(EQUIV) --config
