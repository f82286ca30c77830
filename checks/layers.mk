LAYERS_OUT     ?= build/checks/layers
LAYERS_BASE    ?= build/dbf_top/final.gds
LAYERS_NEW     ?= build/dbf_top_eco/final.gds
LAYERS_ALLOWED ?= flow/dbf_top_eco/layers.txt
LAYERS_KIT     ?= $(FLOW_HOME)/platforms/asap7/KLayout
LAYERS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
LAYERS_CPUS    ?= 12-13
LAYERS_PIN     := taskset -c $(LAYERS_CPUS)

.PHONY: check-layers check-layers-case
OWN_CHECKS += check-layers
OWN_CHECK_CASES += check-layers-case

# Base, new, allowed-layer file, label.
layers_compare = $(LAYERS_PIN) $(LAYERS_PYTHON) checks/layers.py --base $(1) --new $(2) --allowed $(3) \
	--tech $(LAYERS_KIT)/asap7.lyt --props $(LAYERS_KIT)/asap7.lyp --label $(4)

# LAYERS OF THE METAL-ONLY CHANGE
# Release 2.1's top against release 2.1.1's, which may differ only on the layers that the plan
# lists.
check-layers: $(LAYERS_BASE) $(LAYERS_NEW) $(LAYERS_ALLOWED)
	@mkdir -p $(LAYERS_OUT)
	$(call layers_compare,$(LAYERS_BASE),$(LAYERS_NEW),$(LAYERS_ALLOWED),layers) > $(LAYERS_OUT)/layers.txt; \
	status=$$?; cat $(LAYERS_OUT)/layers.txt; exit $$status

# A copy of the base with one logic cell moved by a placement site must fail on its base layers.
check-layers-case: $(LAYERS_BASE) $(LAYERS_ALLOWED)
	@mkdir -p $(LAYERS_OUT)
	$(LAYERS_PIN) $(LAYERS_PYTHON) tests/cases/layers_cell_moved.py --base $(LAYERS_BASE) \
		--out $(LAYERS_OUT)/cell_moved.gds > $(LAYERS_OUT)/case_edit.log
	! $(call layers_compare,$(LAYERS_BASE),$(LAYERS_OUT)/cell_moved.gds,$(LAYERS_ALLOWED),layers-case) \
		> $(LAYERS_OUT)/case.txt
	grep -E '^GATE +7/0 +[0-9]+ +[0-9]+ +FAIL$$' $(LAYERS_OUT)/case.txt
	grep -E '^FAIL layers-case: ACTIVE \(11/0\) differs and may not' $(LAYERS_OUT)/case.txt
