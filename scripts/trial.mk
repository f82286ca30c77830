# SPEED GRADE TRIAL
# Failing endpoints of each saved stage by class, at SS for setup and FF for hold. The routed
# stage is read on sign-off's parasitics of its DEF, so the slack runs of both levels come first:
#   signoff run signoff/LEVEL.toml --only slack,electrical --out build/signoff/trial_LEVEL.slack
TRIAL_OUT  ?= build/trial
TRIAL_CPUS ?= 12-14
TRIAL_RUN = PLATFORM_DIR=$(TILE_PLATFORM) taskset -c $(TRIAL_CPUS) $(PNR_RUN) scripts/trial_paths.tcl

# Level, stage, corner, reading below this many ps, parasitics, output name.
trial_paths = TRIAL_LEVEL=$(1) TRIAL_STAGE=$(2) TRIAL_CORNER=$(3) TRIAL_SLACK=$(4) TRIAL_SPEF=$(5) \
	TRIAL_OUT=$(TRIAL_OUT)/$(6) $(TRIAL_RUN) > $(TRIAL_OUT)/$(6).log 2>&1 && tail -1 $(TRIAL_OUT)/$(6).log

.PHONY: trial-paths

# The tile meets timing, so its classes are read down to +40 ps, and the routed top's down to
# +150 ps as well, so that every class shows its worst path.
trial-paths:
	@mkdir -p $(TRIAL_OUT)
	$(call trial_paths,tile,3_place,slow,40,,tile_place_slow)
	$(call trial_paths,tile,4_cts,slow,40,,tile_cts_slow)
	$(call trial_paths,tile,6_final,slow,40,build/signoff/trial_tile.slack/parasitics/SS.spef,tile_signoff_slow)
	$(call trial_paths,tile,6_final,fast,10,build/signoff/trial_tile.slack/parasitics/FF.spef,tile_signoff_fast)
	$(call trial_paths,top,3_place,slow,10,,top_place_slow)
	$(call trial_paths,top,4_clock,slow,10,,top_clock_slow)
	$(call trial_paths,top,6_final,slow,10,build/signoff/trial_top.slack/parasitics/SS.spef,top_signoff_slow)
	$(call trial_paths,top,6_final,fast,5,build/signoff/trial_top.slack/parasitics/FF.spef,top_signoff_fast)
	$(call trial_paths,top,6_final,slow,150,build/signoff/trial_top.slack/parasitics/SS.spef,top_signoff_all)

# The placed top with the failing endpoints of the routed trial marked, as sign-off reads them.
.PHONY: trial-picture

trial-picture: $(TRIAL_OUT)/top_signoff_slow.endpoints.tsv
	PLATFORM_DIR=$(TILE_PLATFORM) TRIAL_ENDPOINTS=$< TRIAL_MARKS=$(TRIAL_OUT)/top_failing_marks.tsv \
		TRIAL_IMAGE=$(TRIAL_OUT)/top_placed.png QT_QPA_PLATFORM=offscreen taskset -c $(TRIAL_CPUS) \
		openroad -exit scripts/trial_picture.tcl > $(TRIAL_OUT)/picture.log 2>&1
	python3 scripts/trial_marks.py --marks $(TRIAL_OUT)/top_failing_marks.tsv --image $(TRIAL_OUT)/top_placed.png \
		--die 397.872,318.06 --output PNG8:runs/speed_grade_trial_failing.png \
		--title "Setup misses at sign-off of the routed trial, marked on the placed top"

# CLOSURE READING
# The classes of the closed top at placement, after the tree and routed, on the parasitics of
# the last whole sign-off run, and the distance from each combiner capture register to the
# tile pin that it samples.
CLOSURE_OUT  ?= build/closure
CLOSURE_SPEF ?= build/signoff/dbf_top/parasitics

.PHONY: closure-paths capture-distance ingress-distance

closure-paths: TRIAL_OUT = $(CLOSURE_OUT)
closure-paths:
	@mkdir -p $(CLOSURE_OUT)
	$(call trial_paths,top,3_place,slow,10,,top_place_slow)
	$(call trial_paths,top,4_clock,slow,10,,top_clock_slow)
	$(call trial_paths,top,6_final,slow,150,$(CLOSURE_SPEF)/SS.spef,top_signoff_all)
	$(call trial_paths,top,6_final,fast,10,$(CLOSURE_SPEF)/FF.spef,top_signoff_fast)

capture-distance:
	@mkdir -p $(CLOSURE_OUT)
	CAPTURE_DB=build/dbf_top/6_final.odb CAPTURE_LIMIT=30 taskset -c $(TRIAL_CPUS) $(PNR_RUN) \
		scripts/capture_distance.tcl > $(CLOSURE_OUT)/capture_distance.log 2>&1
	grep -E '^capture' $(CLOSURE_OUT)/capture_distance.log

# The distance from each ingress edge register to its port, on the routed top of the
# configuration.
ingress-distance:
	@mkdir -p $(CLOSURE_OUT)
	INGRESS_DB=build/$(TOP_LEVEL)/6_final.odb taskset -c $(TRIAL_CPUS) $(PNR_RUN) \
		scripts/ingress_distance.tcl > $(CLOSURE_OUT)/ingress_distance.$(TOP_LEVEL).log 2>&1
	grep -E '^(ingress|FAIL)' $(CLOSURE_OUT)/ingress_distance.$(TOP_LEVEL).log
