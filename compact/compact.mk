# ==============================================================================
# compact.mk  The compact derivative: release 1.4's function at 1.0 GHz in a
#             smaller outline
# ==============================================================================

# The derivative is the patched copy that release 1.4's ECO uses (release
# 1.2's RASTER_PEAK and release 1.4's stall flags) with the core reset mend of
# its own patches, resynthesized at the requirements' 1.0 GHz and laid out
# anew in an outline of at most 85% of the frozen die, with release 1.2's pins
# on the same sides in the same order.
# Like the grade, it runs this Makefile's own stages in a make of its own,
# with its own build folder, settings and sign-off configuration.

COMPACT         := $(BUILD)/compact
COMPACT_SRC     := $(COMPACT)/src
COMPACT_DESIGN  := $(COMPACT_SRC)/design.json
COMPACT_FLOW    := flow/compact.tcl
COMPACT_SIGNOFF := signoff/pdr_slice_compact.toml
COMPACT_SIGNOFF_OUT := $(BUILD)/signoff/pdr_slice_compact
COMPACT_PATCHES := $(wildcard $(addprefix compact/,rtl.patch model.patch tb.patch))
COMPACT_RUNS    := compact/runs.txt
COMPACT_VIEWS   := $(COMPACT)/flow/views
COMPACT_RESULTS := $(COMPACT)/flow/results

# The derivative's pins: release 1.1's table, which release 1.2 and the grade
# keep, moved to the compact outline (scripts/pin_move.py)
COMPACT_PINS := $(COMPACT)/pins.txt

.PHONY: compact-source compact-own-checks compact-own-checks-bad compact-check-views \
        compact-pins-bad compact-lef-compare-bad compact-spare-check compact-spare-check-bad compact-spare-picture \
        compact-energy compact-energy-bad compact-bench

compact-source: $(COMPACT_DESIGN) $(COMPACT_PINS)

# ------------------------------------------------------------------------------
# Patched copy and pins
# ------------------------------------------------------------------------------

# Release 1.4's copy with the mend's patches on top, each applied exactly,
# with no offset or fuzz. design.py stops if any other file differs.
$(COMPACT_DESIGN): $(ECO2_DESIGN) $(COMPACT_PATCHES) $(COMPACT_RUNS) compact/design.py
	rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_SRC)/tb $(COMPACT_SRC)
	@for patch in $(COMPACT_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(COMPACT_SRC) -p1 -F0 --no-backup-if-mismatch < $$patch > $(COMPACT)/patch.log 2>&1 \
	    || { cat $(COMPACT)/patch.log; exit 1; }; \
	  if grep -qiE 'offset|fuzz' $(COMPACT)/patch.log; then cat $(COMPACT)/patch.log; exit 1; fi; \
	done
	python3 compact/design.py $(ECO2_DESIGN) $(ECO2_SRC) $(COMPACT_SRC) $(FUNC_SDC) $(COMPACT_RUNS) \
	  $(COMPACT_PATCHES) > $@.new && mv $@.new $@

# The windows of the pins about the middle of their edges, as the Glencoe-PDR
# Slice Interface gives them in its integration notes
COMPACT_PIN_WINDOWS := --window west=5.4 --window east=20 --window north=25

# The outline comes from the derivative's settings
compact_setting = $$(sed -n 's/^set $(1)  *\([0-9.]*\).*/\1/p' $(COMPACT_FLOW))

# $(call compact_pin_move,table,windows)
compact_pin_move = python3 scripts/pin_move.py $(1) --from-core 192.240 138.240 \
  --to-core $(call compact_setting,frozen_core_width) $(call compact_setting,frozen_core_height) \
  --margin 2.160 $(2)

$(COMPACT_PINS): grade/pins_r17.txt scripts/pin_move.py $(COMPACT_FLOW) flow/settings.tcl
	@mkdir -p $(@D)
	$(call compact_pin_move,grade/pins_r17.txt,$(COMPACT_PIN_WINDOWS)) > $@.new && mv $@.new $@

# Each case breaks the table, or gives the windows on a 'windows:' line, and
# the move must stop with the case's expected text
COMPACT_PIN_CASES   = $(sort $(wildcard tests/cases/compact_pins_*.sed))
COMPACT_PIN_CHECKS := $(COMPACT)/pin_cases

compact-pins-bad: grade/pins_r17.txt scripts/pin_move.py $(COMPACT_FLOW)
	@mkdir -p $(COMPACT_PIN_CHECKS)
	@if [ -z "$(COMPACT_PIN_CASES)" ]; then echo "pin move: no case in tests/cases"; exit 1; fi
	@for fault in $(COMPACT_PIN_CASES); do \
	  name=$$(basename $$fault .sed); \
	  broken=$(COMPACT_PIN_CHECKS)/$$name.txt; \
	  windows=$$(sed -n 's/^\# windows: //p' $$fault); \
	  expect="$(call expected_failure,$$fault)"; \
	  if [ -z "$$expect" ]; then echo "$$name: no expect line"; exit 1; fi; \
	  sed -E -f $$fault grade/pins_r17.txt > $$broken || exit 1; \
	  if [ -z "$$windows" ] && cmp -s grade/pins_r17.txt $$broken; then echo "$$name: changes nothing"; exit 1; fi; \
	  [ -n "$$windows" ] || windows="$(COMPACT_PIN_WINDOWS)"; \
	  if $(call compact_pin_move,$$broken,$$windows) > $${broken%.txt}.moved 2> $${broken%.txt}.log; then \
	    echo "$$name: the move passed a bad table"; exit 1; \
	  fi; \
	  if ! grep '^pin_move.py: ' $${broken%.txt}.log | grep -qF "$$expect"; then \
	    echo "$$name: failed, but without '$$expect'"; tail -5 $${broken%.txt}.log; exit 1; \
	  fi; \
	  echo "$$name: failed as it should"; sed 's/^/    /' $${broken%.txt}.log; \
	done

compact_list = $$(python3 -c 'import json; d = json.load(open("$(COMPACT_DESIGN)")); print(" ".join(d$(1)))')

compact_runs = $$(python3 -c 'import json; d = json.load(open("$(COMPACT_DESIGN)")); \
  print(" ".join(run.replace(" ", "$(comma)") for run in d["bench"]["plusargs"]))')

# ------------------------------------------------------------------------------
# Settings of the derivative's make
# ------------------------------------------------------------------------------

# Hold repair adds cells for the same fast corner and hold margins as the
# grade's, whose ceiling the derivative keeps
COMPACT_HOLD_CELLS := $(GRADE_HOLD_CELLS)

# Release 1.1's clock-period case applies, as the derivative runs at 1.0 GHz;
# the grade's credit case names the grade's constraints and is left out
COMPACT_TARGET_CASES := $(sort $(wildcard tests/cases/targets_*.sed))

# Synthesis keeps both reset synchronizers whole, as the grade keeps its one
COMPACT_KEEP_MODULES := $(GRADE_KEEP_MODULES) pdr_core_reset_sync

# The reset simulation's cases, with link_valid's early port reset lost in
# place of its core reset, which the port reset now covers
COMPACT_RESET_CASES = $(filter-out %/reset_link_valid_kept.sed,$(sort $(wildcard tests/cases/reset_*.sed))) \
  tests/cases/core_reset_link_valid_port_lost.sed

compact_settings = RTL="$(call compact_list,["files"])" BENCH_FILES="$(call compact_list,["bench"]["files"])" \
  BENCH_RUNS="$(compact_runs)" GATE_TABLE_RUN=+test=workload,+seed=1 \
  GATE_COUNT=$$((4 + $(LANES) + 25 + 23 + 1)) GATE_CASES="$(sort $(wildcard tests/cases/eco1_gates_*.sed))" \
  FLOW_GRADE=$(COMPACT_FLOW) SIGNOFF=$(COMPACT_SIGNOFF) SYNTH_KEEP_MODULES="$(COMPACT_KEEP_MODULES)" \
  FLOW_GRADE_INPUTS="$(COMPACT_PINS) flow/spares.tcl" COMPACT_PIN_TABLE=$(abspath $(COMPACT_PINS)) \
  CHECK_TARGETS=compact/targets.tcl CHECK_SHIFT_SDC=$(SHIFT_SDC) \
  TARGET_CASES="$(COMPACT_TARGET_CASES)" HOLD_CELL_LIMIT=$(COMPACT_HOLD_CELLS) LEF_OUTLINE=Compact \
  RESET_SIM_ARGS=+core_reset_stages=3 RESET_CASES="$(COMPACT_RESET_CASES)" \
  POWER_SPEF=$(wildcard $(COMPACT_SIGNOFF_OUT)/parasitics/TT.spef)

# The derivative's layout runs on 7 threads, as the grade's does
COMPACT_THREADS := 7

# $(call compact_make,targets): a make of this Makefile on the derivative's build
compact_make = $(MAKE) --no-print-directory BUILD=$(COMPACT) LAYOUT_THREADS=$(COMPACT_THREADS) $(compact_settings) $(1)

# make compact-synth, compact-place, compact-gds, compact-early, ...: the
# stage of the same name on the derivative
compact-%: $(COMPACT_DESIGN) $(COMPACT_PINS) FORCE
	$(call compact_make,$*)

# The derivative's bench, alone
compact-bench: $(COMPACT_DESIGN)
	signoff run $(COMPACT_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff-compact-bench

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

compact-own-checks: $(COMPACT_DESIGN) $(COMPACT_PINS)
	$(call compact_make,own-checks CHECK_STAGE=9_eco CHECK_SPEF_SS=$(CHECK_SPEF_SS) CHECK_SPEF_FF=$(CHECK_SPEF_FF))

compact-own-checks-bad: $(COMPACT_DESIGN) $(COMPACT_PINS)
	$(call compact_make,own-checks-bad CHECK_STAGE=9_eco)

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The grade's spare check and picture on the derivative's layout
compact_spares = $(MAKE) --no-print-directory SPARE_RESULTS=$(COMPACT_RESULTS) SPARE_CHECKS=$(COMPACT)/checks/spares \
  SPARE_STAGE=$(or $(SPARE_STAGE),9_eco) $(1)

compact-spare-check:
	$(call compact_spares,grade-spare-check)

compact-spare-check-bad:
	$(call compact_spares,grade-spare-check-bad)

compact-spare-picture:
	$(MAKE) --no-print-directory SPARE_RESULTS=$(COMPACT_RESULTS) GRADE=$(COMPACT) $(COMPACT)/flow/reports/spares.png

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The abstract keeps release 1.2's pins, each on the same side and in the same
# order along its edge, on the compact outline
COMPACT_REFERENCE_LEF ?= $(ECO_VIEWS)/pdr_slice.lef
COMPACT_VIEW_CHECKS   := $(COMPACT)/flow/view_checks
COMPACT_LEF_CASES      = $(sort $(wildcard tests/cases/compact_lef_*.sed))

lef_order = python3 scripts/lef_compare.py --sides-and-order $(1) $(2)

compact-check-views: $(COMPACT_DESIGN) $(COMPACT_REFERENCE_LEF)
	@failed=0; \
	$(call compact_make,check-views) || failed=1; \
	mkdir -p $(COMPACT_VIEW_CHECKS); \
	$(call lef_order,$(COMPACT_REFERENCE_LEF),$(COMPACT_VIEWS)/pdr_slice.lef) > $(COMPACT_VIEW_CHECKS)/abstract.log 2>&1 || failed=1; \
	$(call report,$(COMPACT_VIEW_CHECKS)/abstract.log,abstract comparison) || failed=1; \
	exit $$failed

compact-lef-compare-bad: $(COMPACT_REFERENCE_LEF) $(COMPACT_VIEWS)/pdr_slice.lef
	@mkdir -p $(COMPACT_VIEW_CHECKS)/cases
	@if [ -z "$(COMPACT_LEF_CASES)" ]; then echo "abstract comparison: no compact case in tests/cases"; exit 1; fi
	@for fault in $(COMPACT_LEF_CASES); do \
	  name=$$(basename $$fault .sed); \
	  broken=$(COMPACT_VIEW_CHECKS)/cases/$$name.lef; \
	  sed -E -f $$fault $(COMPACT_VIEWS)/pdr_slice.lef > $$broken; \
	  if cmp -s $(COMPACT_VIEWS)/pdr_slice.lef $$broken; then echo "$$name: changes nothing"; exit 1; fi; \
	  if $(call lef_order,$(COMPACT_REFERENCE_LEF),$$broken) > $${broken%.lef}.log 2>&1; then \
	    echo "$$name: the comparison passed a bad abstract"; exit 1; \
	  fi; \
	  $(call judge_case,$$name,$${broken%.lef}.log); \
	done

# ------------------------------------------------------------------------------
# Energy per beat
# ------------------------------------------------------------------------------

# Logic energy per beat at the streaming point against release 1.2's on its
# own layout, at most 1.05 times
COMPACT_ENERGY_MOST := 1.05
COMPACT_STREAMING   := $(COMPACT)/power/9_eco/activity/streaming.txt

compact_energy = python3 scripts/beat_energy.py --most $(COMPACT_ENERGY_MOST) \
  --point release_1.2 $(ECO_SIGNOFF) $(ECO_STREAMING) --point compact $(COMPACT_SIGNOFF) $(1)

compact-energy:
	@mkdir -p $(COMPACT)/power
	@$(call compact_energy,$(COMPACT_STREAMING)) > $(COMPACT)/power/energy.log 2>&1; \
	status=$$?; \
	$(call report,$(COMPACT)/power/energy.log,beat energy) || status=1; \
	exit $$status

compact-energy-bad:
	@mkdir -p $(COMPACT)/power/cases
	@for fault in $(GRADE_ENERGY_CASES); do \
	  name=$$(basename $$fault .sed); \
	  broken=$(COMPACT)/power/cases/$$name.txt; \
	  sed -E -f $$fault $(COMPACT_STREAMING) > $$broken; \
	  if cmp -s $(COMPACT_STREAMING) $$broken; then echo "$$name: changes nothing"; exit 1; fi; \
	  if $(call compact_energy,$$broken) > $${broken%.txt}.log 2>&1; then \
	    echo "$$name: the check passed a bad report"; exit 1; \
	  fi; \
	  $(call judge_case,$$name,$${broken%.txt}.log); \
	done
