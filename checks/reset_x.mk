ifndef GATE_SIM_ARGS
include tools/gate_sim.mk
endif
ifndef TOP_LEVEL
include flow/config.mk
endif

# FOUR-STATE RESET CHECK
# The top runs from unknown registers through power-on, core, APB and joint resets, and
# fails on any unknown control output after the first release. The design and the testbench
# take the configuration's defines, a run must report the configuration's beam count, and the
# derivative's results go to a folder of their own.
RESET_X_OUT      := build/checks/reset_x$(if $(RTL_DEFINES),.$(TOP_LEVEL))
RESET_X_FILES    := checks/reset_x.f
RESET_X_TOP      := dbf_reset_x_tb
RESET_X_SEEDS    ?= 1 2
RESET_X_POWER_ON ?= level edge
RESET_X_CPUS     ?= 2
RESET_X_TIMEOUT  ?= 600

# The clock gate and revision wrappers instantiate the kit's ICG and tie cells, so the kit's
# models of them are read.
RESET_X_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

RESET_X_SIM_ARGS ?=
RESET_X_SIM = timeout $(RESET_X_TIMEOUT) taskset -c $(RESET_X_CPUS) $(SIM_RUN) $(RESET_X_SIM_ARGS) \
	$(addprefix $(SIM_DEFINE),$(RTL_DEFINES))

OWN_CHECKS += check-reset-x
OWN_CHECK_CASES += check-reset-x-case

.PHONY: check-reset-x check-reset-x-case

# A run passes only with exit 0 and its own PASS line.
check-reset-x:
	@mkdir -p $(RESET_X_OUT)
	@failed=0; \
	for power_on in $(RESET_X_POWER_ON); do \
	  for seed in $(RESET_X_SEEDS); do \
	    log=$(RESET_X_OUT)/$$power_on.seed_$$seed.log; \
	    $(RESET_X_SIM) -f $(RESET_X_FILES) $(RESET_X_CELLS) --top $(RESET_X_TOP) +seed=$$seed +power_on=$$power_on > $$log 2>&1; \
	    status=$$?; \
	    echo "power-on $$power_on, seed $$seed, exit $$status, $$log"; \
	    grep -E 'reset_x: |unknown .* at ' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^reset_x: PASS' $$log || ! grep -q '^reset_x: $(BEAMS) beams' $$log; then \
	      failed=1; fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-reset-x: FAIL"; exit 1; fi; \
	echo "check-reset-x: PASS"

# BAD CASE
# A copy of the all-pass without the reset of its valid pipeline. The check must fail on
# it, and on an unknown tile valid flag rather than anything else.
RESET_X_CASE       := $(RESET_X_OUT)/case
RESET_X_CASE_PATCH := tests/cases/reset_x_valid_stage.patch

check-reset-x-case:
	@rm -rf $(RESET_X_CASE)
	@mkdir -p $(RESET_X_CASE)
	cp rtl/dbf_allpass.sv $(RESET_X_CASE)/dbf_allpass.sv
	patch --silent --batch $(RESET_X_CASE)/dbf_allpass.sv $(RESET_X_CASE_PATCH)
	sed 's|^rtl/dbf_allpass.sv$$|$(RESET_X_CASE)/dbf_allpass.sv|' $(RESET_X_FILES) > $(RESET_X_CASE)/files.f
	grep -qx '$(RESET_X_CASE)/dbf_allpass.sv' $(RESET_X_CASE)/files.f
	@for power_on in $(RESET_X_POWER_ON); do \
	  log=$(RESET_X_CASE)/$$power_on.log; \
	  $(RESET_X_SIM) -f $(RESET_X_CASE)/files.f $(RESET_X_CELLS) --top $(RESET_X_TOP) +seed=1 +power_on=$$power_on > $$log 2>&1; \
	  status=$$?; \
	  echo "bad case, power-on $$power_on, exit $$status, $$log"; \
	  grep -E 'reset_x: |unknown .* at ' $$log; \
	  if [ $$status -eq 0 ]; then echo "check-reset-x-case: FAIL, the check passed on the bad case"; exit 1; fi; \
	  if [ $$status -eq 124 ] || ! grep -q 'unknown u_tile_[0-9]*\.out_valid' $$log; then \
	    echo "check-reset-x-case: FAIL, the run failed without an unknown tile valid flag"; exit 1; fi; \
	done; \
	echo "check-reset-x-case: PASS, the check failed on the bad case"
