ifndef TILE_LEVEL
include flow/config.mk
endif

# PRODUCT GATE
# The feed-forward section behind its gated stage coefficient against release 1.1's ungated
# pair: equal results in every cycle from reset, for both operand forms and both signs. The
# clock is free and the clock gates are modelled as latches. The case drops the held zero flag
# from the gate's enable and must fail on the result assertion in every form. Both sides are
# read with the configuration's defines, and the derivative's results go to a folder of their
# own.
PRODUCT_GATE_OUT     := build/checks/product_gate$(if $(RTL_DEFINES),.$(TILE_LEVEL))
PRODUCT_GATE_SBY     := checks/product_gate.sby
PRODUCT_GATE_TASKS   := sample_0_negate_0 sample_0_negate_1 sample_1_negate_0 sample_1_negate_1
PRODUCT_GATE_CASE    := $(PRODUCT_GATE_OUT)/zero_held_dropped.sv
PRODUCT_GATE_CPUS    ?= 12-14
PRODUCT_GATE_JOBS    ?= 3
PRODUCT_GATE_TIMEOUT ?= 600

# Coefficient file, folder prefix, log, and edges of the start-up reset (default 1).
product_gate_run = mkdir -p $(PRODUCT_GATE_OUT) && echo '-G START_RESET_EDGES=$(or $(4),1)' > $(2).start_reset.f && \
	$(if $(RTL_DEFINES),printf -- '-D %s\n' $(RTL_DEFINES),true) > $(2).defines.f && \
	PRODUCT_GATE_ROOT=$(CURDIR) PRODUCT_GATE_COEFFICIENT=$(1) PRODUCT_GATE_START_RESET=$(CURDIR)/$(2).start_reset.f \
	PRODUCT_GATE_DEFINES=$(CURDIR)/$(2).defines.f \
	timeout $(PRODUCT_GATE_TIMEOUT) taskset -c $(PRODUCT_GATE_CPUS) \
	sby -f -j $(PRODUCT_GATE_JOBS) --prefix $(2) $(PRODUCT_GATE_SBY) $(PRODUCT_GATE_TASKS) > $(3) 2>&1

.PHONY: check-product-gate check-product-gate-case
OWN_CHECKS += check-product-gate
OWN_CHECK_CASES += check-product-gate-case

# Every form must be proved. A time-out or an undecided proof leaves no PASS file.
check-product-gate:
	@rm -rf $(PRODUCT_GATE_OUT)/proof_*
	@mkdir -p $(PRODUCT_GATE_OUT)
	@$(call product_gate_run,$(CURDIR)/rtl/dbf_stage_coefficient.sv,$(PRODUCT_GATE_OUT)/proof,$(PRODUCT_GATE_OUT)/proof.log); \
	status=$$?; \
	failed=0; \
	for task in $(PRODUCT_GATE_TASKS); do \
	  folder=$(PRODUCT_GATE_OUT)/proof_$$task; \
	  grep -h 'DONE (' $$folder/logfile.txt 2>/dev/null || echo "$$task: no result"; \
	  test -f $$folder/PASS || failed=1; \
	done; \
	if [ $$status -ne 0 ] || [ $$failed -ne 0 ]; then echo "check-product-gate: FAIL, exit $$status, $(PRODUCT_GATE_OUT)/proof.log"; exit 1; fi; \
	echo "check-product-gate: PASS"

# BAD CASE
check-product-gate-case:
	@rm -rf $(PRODUCT_GATE_OUT)/case_*
	@mkdir -p $(PRODUCT_GATE_OUT)
	sed 's/(~zero_code | ~zero_held | ~rst_n)/(~zero_code | ~rst_n)/' rtl/dbf_stage_coefficient.sv > $(PRODUCT_GATE_CASE)
	grep -q '(~zero_code | ~rst_n)' $(PRODUCT_GATE_CASE)
	@$(call product_gate_run,$(CURDIR)/$(PRODUCT_GATE_CASE),$(PRODUCT_GATE_OUT)/case,$(PRODUCT_GATE_OUT)/case.log); \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "check-product-gate-case: FAIL, the check passed on the bad case"; exit 1; fi; \
	for task in $(PRODUCT_GATE_TASKS); do \
	  folder=$(PRODUCT_GATE_OUT)/case_$$task; \
	  grep -h 'failed assertion' $$folder/logfile.txt 2>/dev/null; \
	  if [ ! -f $$folder/FAIL ] || [ ! -f $$folder/engine_0/trace.vcd ] || \
	     ! grep -q 'failed assertion product_gate_miter.result_equal ' $$folder/logfile.txt; then \
	    echo "check-product-gate-case: FAIL, $$task did not fail on the result assertion with a trace"; exit 1; fi; \
	done; \
	echo "check-product-gate-case: PASS, the check failed on the bad case"

# SIGN-OFF SURVIVORS
# The two mutants of the gate that the benches did not catch, each planted in a copy of the
# coefficient stage. Mutant 4 inverts the reset of the held zero flag and is proved equal.
# Mutant 113 drops the reset from the gate's enable. It differs only after a start-up reset
# of one edge from a state that no reset leaves, and is proved equal once that reset lasts
# two edges, which the specification's least reset length covers many times over. Both
# verdicts are required, so the target fails if either changes.
PRODUCT_GATE_MUTANT_4   := $(PRODUCT_GATE_OUT)/mutant_4.sv
PRODUCT_GATE_MUTANT_113 := $(PRODUCT_GATE_OUT)/mutant_113.sv

.PHONY: check-product-gate-survivors
check-product-gate-survivors:
	@rm -rf $(PRODUCT_GATE_OUT)/mutant_*
	@mkdir -p $(PRODUCT_GATE_OUT)
	sed '/if (!rst_n) begin/{N;s/if (!rst_n) begin\(\n *zero_held <= 1.b0;\)/if (rst_n) begin\1/}' \
		rtl/dbf_stage_coefficient.sv > $(PRODUCT_GATE_MUTANT_4)
	test $$(diff rtl/dbf_stage_coefficient.sv $(PRODUCT_GATE_MUTANT_4) | grep -c '^>') -eq 1
	sed 's/(~zero_code | ~zero_held | ~rst_n)/(~zero_code | ~zero_held | 1'"'"'b0)/' rtl/dbf_stage_coefficient.sv > $(PRODUCT_GATE_MUTANT_113)
	test $$(diff rtl/dbf_stage_coefficient.sv $(PRODUCT_GATE_MUTANT_113) | grep -c '^>') -eq 1
	@status=0; \
	$(call product_gate_run,$(CURDIR)/$(PRODUCT_GATE_MUTANT_4),$(PRODUCT_GATE_OUT)/mutant_4_reset_1,$(PRODUCT_GATE_OUT)/mutant_4_reset_1.log,1); \
	$(call product_gate_run,$(CURDIR)/$(PRODUCT_GATE_MUTANT_113),$(PRODUCT_GATE_OUT)/mutant_113_reset_1,$(PRODUCT_GATE_OUT)/mutant_113_reset_1.log,1); \
	$(call product_gate_run,$(CURDIR)/$(PRODUCT_GATE_MUTANT_113),$(PRODUCT_GATE_OUT)/mutant_113_reset_2,$(PRODUCT_GATE_OUT)/mutant_113_reset_2.log,2); \
	for task in $(PRODUCT_GATE_TASKS); do \
	  for run in mutant_4_reset_1 mutant_113_reset_2; do \
	    test -f $(PRODUCT_GATE_OUT)/$${run}_$$task/PASS || { echo "$$run $$task: not proved"; status=1; }; \
	  done; \
	  grep -q 'failed assertion product_gate_miter.result_equal ' $(PRODUCT_GATE_OUT)/mutant_113_reset_1_$$task/logfile.txt \
	    || { echo "mutant_113_reset_1 $$task: no failed result assertion"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-product-gate-survivors: FAIL"; exit 1; fi; \
	echo "check-product-gate-survivors: PASS, mutant 4 proved equal, mutant 113 differs only after a one-edge start-up reset"
