# CONFIGURATION
# BEAMS selects the configuration that every fragment builds: the four-beam design of
# release 3.0 (dbf_tile, dbf_top) or the two-beam derivative (dbf_b2_tile, dbf_b2_top), which
# is the same RTL with DBF_TWO_BEAMS defined. Each level keeps its own build folder.
# Without BEAMS on the command line or in the environment, sign-off and the hand-off targets
# take both configurations and every other target the four-beam design.
CONFIGURATIONS := 4 2
BEAMS_CHOSEN   := $(filter-out undefined,$(origin BEAMS))
BEAMS ?= 4

ifeq ($(BEAMS),4)
TILE_LEVEL  := dbf_tile
TOP_LEVEL   := dbf_top
RTL_DEFINES :=
else ifeq ($(BEAMS),2)
TILE_LEVEL  := dbf_b2_tile
TOP_LEVEL   := dbf_b2_top
RTL_DEFINES := DBF_TWO_BEAMS=1
else
$(error BEAMS must be 4 or 2, not $(BEAMS))
endif
