# ==============================================================================
# frame_pairs.mk  The frame-pair derivative: the compact slice with
#                 each pass frame built from two 256 x 64 SRAMs
# ==============================================================================

# The derivative is the compact derivative's copy, which carries the core
# reset mend, with a new pass-frame wrapper (frame_pairs/pdr_sram_256x128.sv),
# resynthesized at 1.0 GHz and laid out anew in the compact outline with the
# compact derivative's pin shapes. Like the compact derivative, it runs this
# Makefile's own stages in a make of its own, with its own build folder,
# settings and sign-off configuration.

PAIRS         := $(BUILD)/frame_pairs
PAIRS_SRC     := $(PAIRS)/src
PAIRS_DESIGN  := $(PAIRS_SRC)/design.json
PAIRS_WRAPPER := frame_pairs/pdr_sram_256x128.sv
PAIRS_FLOW    := flow/frame_pairs.tcl
PAIRS_SIGNOFF := signoff/pdr_slice_frame_pairs.toml
PAIRS_SIGNOFF_OUT := $(BUILD)/signoff/pdr_slice_frame_pairs
PAIRS_VIEWS   := $(PAIRS)/flow/views
PAIRS_RESULTS := $(PAIRS)/flow/results

.PHONY: frame-pairs-source frame-pairs-own-checks frame-pairs-own-checks-bad frame-pairs-check-views \
        frame-pairs-lef-compare-bad frame-pairs-spare-check frame-pairs-spare-check-bad frame-pairs-spare-picture \
        frame-pairs-energy frame-pairs-energy-bad frame-pairs-bench

frame-pairs-source: $(PAIRS_DESIGN)

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The compact derivative's copy with the new wrapper in place of its own.
# design.py stops if any other file differs.
$(PAIRS_DESIGN): $(COMPACT_DESIGN) $(PAIRS_WRAPPER) frame_pairs/design.py
	rm -rf $(PAIRS_SRC) && mkdir -p $(PAIRS_SRC)
	cp -r $(COMPACT_SRC)/rtl $(COMPACT_SRC)/model $(COMPACT_SRC)/tb $(PAIRS_SRC)
	cp $(PAIRS_WRAPPER) $(PAIRS_SRC)/rtl/$(notdir $(PAIRS_WRAPPER))
	python3 frame_pairs/design.py $(COMPACT_DESIGN) $(COMPACT_SRC) $(PAIRS_SRC) $(PAIRS_WRAPPER) > $@.new && mv $@.new $@

pairs_list = $$(python3 -c 'import json; d = json.load(open("$(PAIRS_DESIGN)")); print(" ".join(d$(1)))')

pairs_runs = $$(python3 -c 'import json; d = json.load(open("$(PAIRS_DESIGN)")); \
  print(" ".join(run.replace(" ", "$(comma)") for run in d["bench"]["plusargs"]))')

# ------------------------------------------------------------------------------
# Settings of the derivative's make
# ------------------------------------------------------------------------------

# Everything is the compact derivative's but the pass-frame wrapper and the
# layout settings, which read the compact derivative's and change the
# macros. The pins are the compact derivative's table, built shape
# for shape, and the outline is checked against the compact outline's rows of
# the specification.
pairs_settings = RTL="$(call pairs_list,["files"])" BENCH_FILES="$(call pairs_list,["bench"]["files"])" \
  BENCH_RUNS="$(pairs_runs)" GATE_TABLE_RUN=+test=workload,+seed=1 \
  GATE_COUNT=$$((4 + $(LANES) + 25 + 23 + 1)) GATE_CASES="$(sort $(wildcard tests/cases/eco1_gates_*.sed))" \
  FLOW_GRADE=$(PAIRS_FLOW) SIGNOFF=$(PAIRS_SIGNOFF) SYNTH_KEEP_MODULES="$(PAIRS_KEEP_MODULES)" \
  FLOW_GRADE_INPUTS="$(COMPACT_FLOW) $(COMPACT_PINS) flow/spares.tcl" COMPACT_PIN_TABLE=$(abspath $(COMPACT_PINS)) \
  CHECK_TARGETS=compact/targets.tcl CHECK_SHIFT_SDC=$(SHIFT_SDC) \
  TARGET_CASES="$(COMPACT_TARGET_CASES)" HOLD_CELL_LIMIT=$(COMPACT_HOLD_CELLS) LEF_OUTLINE=Compact \
  FAULT_CASES="$(PAIRS_FLOORPLAN_CASES)" RESET_SIM_ARGS=+core_reset_stages=3 \
  RESET_CASES="$(PAIRS_RESET_CASES)" POWER_SPEF=$(wildcard $(PAIRS_SIGNOFF_OUT)/parasitics/TT.spef)

# The floorplan check's cases, with a frame half turned in place of the 256 x
# 128 frame that the derivative no longer has
PAIRS_FLOORPLAN_CASES = $(filter-out %/floorplan_frame_turned.sed,$(sort $(wildcard tests/cases/floorplan_*.sed))) \
  tests/cases/frame_pairs_floorplan_half_turned.sed

# Synthesis keeps both reset synchronizers whole, and the reset simulation
# takes the mend's cases, as on the compact derivative
PAIRS_KEEP_MODULES := $(COMPACT_KEEP_MODULES)
PAIRS_RESET_CASES   = $(COMPACT_RESET_CASES)

PAIRS_THREADS := 7

# $(call pairs_make,targets): a make of this Makefile on the derivative's build
pairs_make = $(MAKE) --no-print-directory BUILD=$(PAIRS) LAYOUT_THREADS=$(PAIRS_THREADS) $(pairs_settings) $(1)

# make frame-pairs-synth, frame-pairs-place, frame-pairs-gds, ...: the stage
# of the same name on the derivative
frame-pairs-%: $(PAIRS_DESIGN) $(COMPACT_PINS) FORCE
	$(call pairs_make,$*)

frame-pairs-bench: $(PAIRS_DESIGN)
	signoff run $(PAIRS_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff-frame-pairs-bench

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

frame-pairs-own-checks: $(PAIRS_DESIGN) $(COMPACT_PINS)
	$(call pairs_make,own-checks CHECK_STAGE=9_eco CHECK_SPEF_SS=$(CHECK_SPEF_SS) CHECK_SPEF_FF=$(CHECK_SPEF_FF))

frame-pairs-own-checks-bad: $(PAIRS_DESIGN) $(COMPACT_PINS)
	$(call pairs_make,own-checks-bad CHECK_STAGE=9_eco)

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

pairs_spares = $(MAKE) --no-print-directory SPARE_RESULTS=$(PAIRS_RESULTS) SPARE_CHECKS=$(PAIRS)/checks/spares \
  SPARE_STAGE=$(or $(SPARE_STAGE),9_eco) $(1)

frame-pairs-spare-check:
	$(call pairs_spares,grade-spare-check)

frame-pairs-spare-check-bad:
	$(call pairs_spares,grade-spare-check-bad)

frame-pairs-spare-picture:
	$(MAKE) --no-print-directory SPARE_RESULTS=$(PAIRS_RESULTS) GRADE=$(PAIRS) $(PAIRS)/flow/reports/spares.png

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The abstract keeps the compact derivative's pins shape for shape and its
# outline, so it is compared with the compact derivative's pin for pin
PAIRS_REFERENCE_LEF ?= $(COMPACT_VIEWS)/pdr_slice.lef
PAIRS_VIEW_CHECKS   := $(PAIRS)/flow/view_checks

frame-pairs-check-views: $(PAIRS_DESIGN) $(PAIRS_REFERENCE_LEF)
	@failed=0; \
	$(call pairs_make,check-views) || failed=1; \
	mkdir -p $(PAIRS_VIEW_CHECKS); \
	python3 scripts/lef_compare.py $(PAIRS_REFERENCE_LEF) $(PAIRS_VIEWS)/pdr_slice.lef > $(PAIRS_VIEW_CHECKS)/abstract.log 2>&1 || failed=1; \
	$(call report,$(PAIRS_VIEW_CHECKS)/abstract.log,abstract comparison) || failed=1; \
	exit $$failed

# Cases of the comparison on the derivative's abstract: a pin moved, the
# outline wider
PAIRS_LEF_CASES = $(sort $(wildcard tests/cases/frame_pairs_lef_*.sed))

frame-pairs-lef-compare-bad: $(PAIRS_REFERENCE_LEF) $(PAIRS_VIEWS)/pdr_slice.lef
	@mkdir -p $(PAIRS_VIEW_CHECKS)/cases
	@if [ -z "$(PAIRS_LEF_CASES)" ]; then echo "abstract comparison: no frame-pair case in tests/cases"; exit 1; fi
	@for fault in $(PAIRS_LEF_CASES); do \
	  name=$$(basename $$fault .sed); \
	  broken=$(PAIRS_VIEW_CHECKS)/cases/$$name.lef; \
	  sed -E -f $$fault $(PAIRS_VIEWS)/pdr_slice.lef > $$broken; \
	  if cmp -s $(PAIRS_VIEWS)/pdr_slice.lef $$broken; then echo "$$name: changes nothing"; exit 1; fi; \
	  if python3 scripts/lef_compare.py $(PAIRS_REFERENCE_LEF) $$broken > $${broken%.lef}.log 2>&1; then \
	    echo "$$name: the comparison passed a bad abstract"; exit 1; \
	  fi; \
	  $(call judge_case,$$name,$${broken%.lef}.log); \
	done

# ------------------------------------------------------------------------------
# Energy per beat
# ------------------------------------------------------------------------------

# Logic energy per beat at the streaming point against the compact
# derivative's on its own layout, at most 1.05 times
PAIRS_ENERGY_MOST := 1.05
PAIRS_STREAMING   := $(PAIRS)/power/9_eco/activity/streaming.txt

pairs_energy = python3 scripts/beat_energy.py --most $(PAIRS_ENERGY_MOST) \
  --point compact $(COMPACT_SIGNOFF) $(COMPACT_STREAMING) --point frame_pairs $(PAIRS_SIGNOFF) $(1)

frame-pairs-energy:
	@mkdir -p $(PAIRS)/power
	@$(call pairs_energy,$(PAIRS_STREAMING)) > $(PAIRS)/power/energy.log 2>&1; \
	status=$$?; \
	$(call report,$(PAIRS)/power/energy.log,beat energy) || status=1; \
	exit $$status

frame-pairs-energy-bad:
	@mkdir -p $(PAIRS)/power/cases
	@for fault in $(GRADE_ENERGY_CASES); do \
	  name=$$(basename $$fault .sed); \
	  broken=$(PAIRS)/power/cases/$$name.txt; \
	  sed -E -f $$fault $(PAIRS_STREAMING) > $$broken; \
	  if cmp -s $(PAIRS_STREAMING) $$broken; then echo "$$name: changes nothing"; exit 1; fi; \
	  if $(call pairs_energy,$$broken) > $${broken%.txt}.log 2>&1; then \
	    echo "$$name: the check passed a bad report"; exit 1; \
	  fi; \
	  $(call judge_case,$$name,$${broken%.txt}.log); \
	done
