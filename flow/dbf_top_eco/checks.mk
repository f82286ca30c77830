# CHECKS OF THE ECO TOP
# The own checks and CI read the ECO's layout from ECO_TOP_BUILD. The own checks build none of
# it, so pointed at another routed top they run on that one (make check-ir-eco
# ECO_TOP_BUILD=...). The hand-off views do so with HANDOFF_ECO_READY= as well, while eco-equiv
# and eco-early bring the ECO's routed stage up to date first.
ECO_TOP_BUILD ?= build/dbf_top_eco
ECO_CHECKS    ?= build/checks/eco

# EARLY SIGN-OFF
# On the DEF of the ECO stage through detailed routing, the last one that CI builds.
ECO_EARLY_DEF ?= $(ECO_TOP_BUILD)/2_route.def
ECO_EARLY_OUT ?= build/signoff/dbf_top_eco.early

.PHONY: eco-early

eco-early: $(ECO_SOURCE_STAMP) $(ECO_ROUTE_STAMP)
	signoff run signoff/dbf_top_eco.toml --early $(ECO_EARLY_DEF) --out $(ECO_EARLY_OUT)
