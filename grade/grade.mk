# ==============================================================================
# grade.mk  The 1.1 GHz grade of release 1.2's function
# ==============================================================================

# The grade is release 1.2's function, the patched copy that eco1-source makes,
# laid out anew from synthesis at a clk period of 909 ps in release 1.2's
# outline and pins. It runs this Makefile's own stages in a make of its own,
# with its own build folder, constraints, settings and sign-off configuration.

GRADE        := $(BUILD)/grade1100
GRADE_SRC    := $(GRADE)/src
GRADE_DESIGN := $(GRADE_SRC)/design.json
GRADE_PERIOD := 0.909
GRADE_FUNC   := constraints/func_1100.sdc
GRADE_SHIFT  := constraints/shift_1100.sdc
GRADE_FLOW   := flow/grade_1100.tcl
GRADE_SIGNOFF := signoff/pdr_slice_1100.toml

# Synthesis keeps the reset synchronizer whole. At 909 ps it otherwise merged
# the test bypass mux into the logic behind it with a redundant term that still
# reads rst_n, so that rst_n reached 1,225 endpoints past the synchronizer in
# func mode (trial sign-off of the first layout, crossings check).
GRADE_KEEP_MODULES := pdr_reset_sync

GRADE_VIEWS       := $(GRADE)/flow/views
GRADE_SIGNOFF_OUT := $(BUILD)/signoff/pdr_slice_1100

.PHONY: grade-source grade-own-checks grade-own-checks-bad grade-check-views grade-lef-compare-bad \
        grade-power-points eco1-power-points grade-energy grade-energy-bad

grade-source: $(GRADE_DESIGN)

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The grade's own copy of the patched sources, so that a make of the ECO
# never rewrites what the grade's runs read
$(GRADE_DESIGN): $(ECO_DESIGN) grade/design.py
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(GRADE_SRC)
	sed 's|$(ECO_SRC)/|$(GRADE_SRC)/|g' $(ECO_DESIGN) > $(GRADE_SRC)/patched.json
	python3 grade/design.py $(GRADE_SRC)/patched.json $(GRADE_PERIOD) $(GRADE_FUNC) > $@.new && mv $@.new $@

# The bench's time precision as a directive ahead of its files, so that the
# checks' runs keep the grade's exact period, as the sign-off command's do
GRADE_TIMESCALE := $(GRADE_SRC)/timescale.sv

$(GRADE_TIMESCALE): $(GRADE_DESIGN)
	python3 -c 'import json, sys; print("`timescale", json.load(open(sys.argv[1]))["bench"]["timescale"])' $< > $@

grade_list = $$(python3 -c 'import json; d = json.load(open("$(GRADE_DESIGN)")); print(" ".join(d$(1)))')

# Bench runs as the gate check names them, with commas for spaces
grade_runs = $$(python3 -c 'import json; d = json.load(open("$(GRADE_DESIGN)")); \
  print(" ".join(run.replace(" ", "$(comma)") for run in d["bench"]["plusargs"]))')

# ------------------------------------------------------------------------------
# Settings of the grade's make
# ------------------------------------------------------------------------------

# The workload run at the grade's clock, and its configuration point, from the
# core clock edge that first sees a register request of the fault-map load to
# the edge that first sees the GAIN write's. Both edges were printed by the
# window monitor on the grade's RTL (make grade-power-windows).
GRADE_POWER_RUN      := +test=workload +seed=1 +period_ns=$(GRADE_PERIOD)
GRADE_CONFIG_FROM_NS := 48.632
GRADE_CONFIG_TO_NS   := 30779.195

# Release 1.1's clock-period case has no match in the grade's constraints,
# and the grade's own cases take its place
GRADE_TARGET_CASES := $(filter-out %/targets_sdc_fast_clock.sed,$(sort $(wildcard tests/cases/targets_*.sed))) \
  $(sort $(wildcard tests/cases/grade_targets_*.sed))

# Hold repair to 12 ps depends on the fast corner and the hold uncertainty,
# which the grade shares with release 1.1, and not on the period, so the
# grade keeps release 1.1's ceiling of 1,209 hold cells for it. The grade's
# macro inputs are repaired to 17 ps as well (flow/grade_1100.tcl), which put
# 15 to 22 more delay cells before them in runs r25 and r26, and the ceiling
# allows 40 for those. Run r26 had 1,222 in all and failed the old ceiling.
GRADE_HOLD_CELLS := 1249

# The patched bench runs at 909 ps, and the gate count is release 1.2's (61)
grade_settings = RTL="$(call grade_list,["files"])" BENCH_FILES="$(GRADE_TIMESCALE) $(call grade_list,["bench"]["files"])" \
  BENCH_RUNS="$(grade_runs)" GATE_TABLE_RUN=+test=workload,+seed=1,+period_ns=$(GRADE_PERIOD) \
  GATE_COUNT=$$((4 + $(LANES) + 25 + 23 + 1)) GATE_CASES="$(sort $(wildcard tests/cases/eco1_gates_*.sed))" \
  FUNC_SDC=$(GRADE_FUNC) SHIFT_SDC=$(GRADE_SHIFT) FLOW_GRADE=$(GRADE_FLOW) SIGNOFF=$(GRADE_SIGNOFF) \
  SYNTH_KEEP_MODULES="$(GRADE_KEEP_MODULES)" FLOW_GRADE_INPUTS="grade/pins_r17.txt flow/spares.tcl" \
  CHECK_SDC=$(GRADE_FUNC) CHECK_SHIFT_SDC=$(GRADE_SHIFT) CHECK_TARGETS=grade/targets_1100.tcl \
  TARGET_CASES="$(GRADE_TARGET_CASES)" HOLD_CELL_LIMIT=$(GRADE_HOLD_CELLS) \
  POWER_RUN="$(GRADE_POWER_RUN)" POWER_CONFIG_FROM_NS=$(GRADE_CONFIG_FROM_NS) POWER_CONFIG_TO_NS=$(GRADE_CONFIG_TO_NS) \
  POWER_SDC=$(GRADE_FUNC) POWER_SPEF=$(wildcard $(GRADE_SIGNOFF_OUT)/parasitics/TT.spef)

# The grade's layout runs on 7 threads, so that make signoff can build it
# beside release 1.1 (8 threads) on 15 cores. Results repeat exactly only at
# a fixed count.
GRADE_THREADS := 7

# $(call grade_make,targets): a make of this Makefile on the grade's build
grade_make = $(MAKE) --no-print-directory BUILD=$(GRADE) LAYOUT_THREADS=$(GRADE_THREADS) $(grade_settings) $(1)

# make grade-synth, grade-place, grade-gds, grade-early, ...: the stage of
# the same name on the grade
grade-%: $(GRADE_DESIGN) $(GRADE_TIMESCALE) FORCE
	$(call grade_make,$*)

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# Release 1.2's checks on the grade's final layout. make signoff passes the
# parasitics of the grade's sign-off run.
grade-own-checks: $(GRADE_DESIGN) $(GRADE_TIMESCALE)
	$(call grade_make,own-checks CHECK_STAGE=9_eco CHECK_SPEF_SS=$(CHECK_SPEF_SS) CHECK_SPEF_FF=$(CHECK_SPEF_FF))

grade-own-checks-bad: $(GRADE_DESIGN) $(GRADE_TIMESCALE)
	$(call grade_make,own-checks-bad CHECK_STAGE=9_eco)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The grade's abstract must keep release 1.2's outline and pins
GRADE_REFERENCE_LEF ?= $(ECO_VIEWS)/pdr_slice.lef
GRADE_VIEW_CHECKS   := $(GRADE)/flow/view_checks

# Release 1.1's checks of the views, then the comparison, which runs even
# when they failed
grade-check-views: $(GRADE_DESIGN) $(GRADE_REFERENCE_LEF)
	@failed=0; \
	$(call grade_make,check-views) || failed=1; \
	mkdir -p $(GRADE_VIEW_CHECKS); \
	python3 scripts/lef_compare.py $(GRADE_REFERENCE_LEF) $(GRADE_VIEWS)/pdr_slice.lef > $(GRADE_VIEW_CHECKS)/abstract.log 2>&1 || failed=1; \
	$(call report,$(GRADE_VIEW_CHECKS)/abstract.log,abstract comparison) || failed=1; \
	exit $$failed

# The ECO's cases of the comparison, on the grade's abstract
grade-lef-compare-bad: $(GRADE_REFERENCE_LEF) $(GRADE_VIEWS)/pdr_slice.lef
	@mkdir -p $(GRADE_VIEW_CHECKS)/cases
	@for fault in $(ECO_LEF_CASES); do \
	  name=$$(basename $$fault .sed); \
	  broken=$(GRADE_VIEW_CHECKS)/cases/$$name.lef; \
	  sed -E -f $$fault $(GRADE_VIEWS)/pdr_slice.lef > $$broken; \
	  if cmp -s $(GRADE_VIEWS)/pdr_slice.lef $$broken; then echo "$$name: changes nothing"; exit 1; fi; \
	  if python3 scripts/lef_compare.py $(GRADE_REFERENCE_LEF) $$broken > $${broken%.lef}.log 2>&1; then \
	    echo "$$name: the comparison passed a bad abstract"; exit 1; \
	  fi; \
	  $(call judge_case,$$name,$${broken%.lef}.log); \
	done

# ------------------------------------------------------------------------------
# Energy per beat
# ------------------------------------------------------------------------------

# Release 1.2's power points are those of the ECO's layout, with the ECO's own
# bench and configuration and the parasitics of its sign-off run
ECO_POWER_LABEL := release_1.2
ECO_POWER_SPEF  ?= $(wildcard $(BUILD)/signoff/pdr_slice_eco1/parasitics/TT.spef)
ECO_POWER_DIR   ?= $(ECO_RESULTS)

eco1-power-points: $(ECO_DESIGN)
	$(MAKE) --no-print-directory power-points $(ECO_CHECK_SETTINGS) POWER_LABEL=$(ECO_POWER_LABEL) \
	  POWER_LAYOUT_DIR=$(ECO_POWER_DIR) POWER_STAGE=$(ECO_STAGE) POWER_SPEF=$(ECO_POWER_SPEF)

grade-power-points: $(GRADE_DESIGN) $(GRADE_TIMESCALE)
	$(call grade_make,power-points)

# Logic energy per beat at the streaming point, one beat per cycle, against
# release 1.2's on its own layout
GRADE_ENERGY_MOST  := 1.10
GRADE_ENERGY_CASES  = $(sort $(wildcard tests/cases/grade_energy_*.sed))
ECO_STREAMING      := $(BUILD)/power/$(ECO_POWER_LABEL)/activity/streaming.txt
GRADE_STREAMING    := $(GRADE)/power/9_eco/activity/streaming.txt

# $(call beat_energy,grade's streaming report)
beat_energy = python3 scripts/beat_energy.py --most $(GRADE_ENERGY_MOST) \
  --point release_1.2 $(ECO_SIGNOFF) $(ECO_STREAMING) --point grade_1100 $(GRADE_SIGNOFF) $(1)

grade-energy:
	@mkdir -p $(GRADE)/power
	@$(call beat_energy,$(GRADE_STREAMING)) > $(GRADE)/power/energy.log 2>&1; \
	status=$$?; \
	$(call report,$(GRADE)/power/energy.log,beat energy) || status=1; \
	exit $$status

grade-energy-bad:
	@mkdir -p $(GRADE)/power/cases
	@for fault in $(GRADE_ENERGY_CASES); do \
	  name=$$(basename $$fault .sed); \
	  broken=$(GRADE)/power/cases/$$name.txt; \
	  sed -E -f $$fault $(GRADE_STREAMING) > $$broken; \
	  if cmp -s $(GRADE_STREAMING) $$broken; then echo "$$name: changes nothing"; exit 1; fi; \
	  if $(call beat_energy,$$broken) > $${broken%.txt}.log 2>&1; then \
	    echo "$$name: the check passed a bad report"; exit 1; \
	  fi; \
	  $(call judge_case,$$name,$${broken%.txt}.log); \
	done
