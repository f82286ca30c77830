# PRODUCT GATE
# The feed-forward section behind its gated stage coefficient against release 1.1's ungated
# pair: equal results in every cycle from reset, for both operand forms and both signs. The
# clock is free and the clock gates are modelled as latches. The case drops the held zero flag
# from the gate's enable and must fail on the result assertion in every form.
PRODUCT_GATE_OUT     := build/checks/product_gate
PRODUCT_GATE_SBY     := checks/product_gate.sby
PRODUCT_GATE_TASKS   := sample_0_negate_0 sample_0_negate_1 sample_1_negate_0 sample_1_negate_1
PRODUCT_GATE_CASE    := $(PRODUCT_GATE_OUT)/zero_held_dropped.sv
PRODUCT_GATE_CPUS    ?= 12-14
PRODUCT_GATE_JOBS    ?= 3
PRODUCT_GATE_TIMEOUT ?= 600

# Coefficient file, folder prefix, log.
product_gate_run = PRODUCT_GATE_ROOT=$(CURDIR) PRODUCT_GATE_COEFFICIENT=$(1) \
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
