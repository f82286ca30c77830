ifndef TOP_LEVEL
include flow/config.mk
endif

# CLIP LIMITS
# The combiner's clip limits in the RTL against saturation after the shift and
# rounding, for every sum and shift. The case moves the upper limit of shift 3 by one code and
# must fail. The combiner is read as the configuration's defines leave it, and the derivative's
# results go to a folder of their own.
CLIP_LIMITS_OUT := build/checks/clip_limits$(if $(RTL_DEFINES),.$(TOP_LEVEL))
CLIP_LIMITS_PP  := verilator -E -P $(addprefix -D,$(RTL_DEFINES))

.PHONY: check-clip-limits check-clip-limits-case

OWN_CHECKS += check-clip-limits
OWN_CHECK_CASES += check-clip-limits-case

check-clip-limits: rtl/dbf_combiner.sv
	@mkdir -p $(CLIP_LIMITS_OUT)
	$(CLIP_LIMITS_PP) rtl/dbf_combiner.sv > $(CLIP_LIMITS_OUT)/dbf_combiner.sv
	python3 scripts/check_clip_limits.py $(CLIP_LIMITS_OUT)/dbf_combiner.sv

check-clip-limits-case: rtl/dbf_combiner.sv
	@mkdir -p $(CLIP_LIMITS_OUT)
	sed "s/21'sd262140/21'sd262141/" rtl/dbf_combiner.sv > $(CLIP_LIMITS_OUT)/shift_3_off_by_one.sv
	$(CLIP_LIMITS_PP) $(CLIP_LIMITS_OUT)/shift_3_off_by_one.sv > $(CLIP_LIMITS_OUT)/shift_3_off_by_one.pp.sv
	! python3 scripts/check_clip_limits.py $(CLIP_LIMITS_OUT)/shift_3_off_by_one.pp.sv > $(CLIP_LIMITS_OUT)/case.txt
	grep -E '^FAIL shift 3: limits 262141 and -262148, 1 sums differ' $(CLIP_LIMITS_OUT)/case.txt
