# CHECKS OF THE ECO TOP
# The own checks and CI read the ECO's layout from ECO_TOP_BUILD. Pointed at another routed
# top, they run on that one and start no layout run (make check-ir-eco ECO_TOP_BUILD=...).
ECO_TOP_BUILD ?= build/dbf_top_eco
ECO_CHECKS    ?= build/checks/eco
