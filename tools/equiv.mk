ifndef EQUIV
include tools/tools.mk
endif

# EQUIVALENCE
# tools/equiv.sh writes the netlist of a stage, the reference and the job, and runs the proof.
# It reads its settings from the EQUIV_* variables of the environment.
EQUIV_PROVE = SYNTH=$(SYNTH) PNR=$(PNR) EQUIV=$(EQUIV) EQUIV_THREADS=$(EQUIV_THREADS) \
	EQUIV_CPUS=$(EQUIV_CPUS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/equiv.sh

# The proof keeps to four cores of its own on the shared machine.
EQUIV_THREADS  ?= 4
EQUIV_CPUS     ?= 0-3
EQUIV_BUDGET_S ?= 1800
