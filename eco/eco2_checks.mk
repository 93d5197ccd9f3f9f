# ==============================================================================
# eco2_checks.mk  Own checks, views and power of the stall-flag ECO
# ==============================================================================

# The ECO's final layout is laid out as the grade's final stage is, under
# build/eco2/flow/results, so that the grade's own checks, views, pictures
# and power points run on it unchanged in a make of its own. That make is
# told never to rebuild those files from the grade's stages.

ECO2_FLOW    := $(ECO2)/flow
ECO2_FINAL   := $(ECO2_FLOW)/results
ECO2_OLD     := $(foreach file,9_eco.odb 9_eco.def 9_eco.v pdr_slice.gds,-o $(ECO2_FINAL)/$(file))
ECO2_VIEWS   := $(ECO2_FLOW)/views
ECO2_CHECKS  := $(ECO2_FLOW)/view_checks

.PHONY: eco2-final eco2-own-checks eco2-views eco2-check-views eco2-lef-compare-bad eco2-pictures \
        eco2-power-points eco2-energy

eco2_list = $$(python3 -c 'import json; d = json.load(open("$(ECO2_DESIGN)")); print(" ".join(d$(1)))')

eco2_runs = $$(python3 -c 'import json; d = json.load(open("$(ECO2_DESIGN)")); \
  print(" ".join(run.replace(" ", "$(comma)") for run in d["bench"]["plusargs"]))')

# The grade's settings with the ECO's sources, bench, configuration and
# sign-off parasitics
eco2_settings = $(grade_settings) RTL="$(call eco2_list,["files"])" \
  BENCH_FILES="$(GRADE_TIMESCALE) $(call eco2_list,["bench"]["files"])" BENCH_RUNS="$(eco2_runs)" \
  SIGNOFF=$(ECO2_SIGNOFF) POWER_SPEF=$(wildcard $(ECO2_SIGNOFF_OUT)/parasitics/TT.spef) \
  PLACED_DEF=$(ECO2_FINAL)/9_eco.def GATE_NETLISTS="synth:$(ECO2)/synth/pdr_slice.v 9_eco:$(ECO2_FINAL)/9_eco.v"

# $(call eco2_make,targets): a make of this Makefile on the ECO's layout
eco2_make = $(MAKE) --no-print-directory BUILD=$(ECO2) LAYOUT_THREADS=$(GRADE_THREADS) $(eco2_settings) \
  KEEP_OLD="$(ECO2_OLD)" $(ECO2_OLD) $(1)

# ------------------------------------------------------------------------------
# Final layout under the grade's names
# ------------------------------------------------------------------------------

eco2-final: $(addprefix $(ECO2_FINAL)/,9_eco.odb 9_eco.def 9_eco.v pdr_slice.gds) $(ECO2_FLOW)/reports/floorplan.txt

# The floorplan check compares with the grade's floorplan report
$(ECO2_FLOW)/reports/floorplan.txt: $(GRADE)/flow/reports/floorplan.txt
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_FINAL)/9_eco.%: $(ECO2)/results/12_eco2.%
	@mkdir -p $(@D)
	ln -sfn $(abspath $<) $@

$(ECO2_FINAL)/pdr_slice.gds: $(ECO2)/results/pdr_slice.gds
	@mkdir -p $(@D)
	ln -sfn $(abspath $<) $@

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# The grade's checks on the ECO's final layout, scan shift through every
# chain and the used spare flops included. make signoff passes the parasitics
# of the ECO's sign-off run.
eco2-own-checks: $(ECO2_DESIGN) $(GRADE_TIMESCALE) eco2-final
	$(call eco2_make,own-checks CHECK_STAGE=9_eco CHECK_SPEF_SS=$(CHECK_SPEF_SS) CHECK_SPEF_FF=$(CHECK_SPEF_FF))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views of the ECO carry its mask list
eco2-views: $(ECO2_DESIGN) eco2-final $(ECO2)/results/masks.txt
	$(call eco2_make,views)
	cp $(ECO2)/results/masks.txt $(ECO2_VIEWS)/masks.txt
	sh scripts/manifest.sh $(ECO2_VIEWS) $(notdir $(VIEW_FILES)) masks.txt > $(ECO2_VIEWS)/manifest.txt
	@cat $(ECO2_VIEWS)/manifest.txt

# The grade's checks of the views, and an abstract equal to the base's
eco2-check-views: $(ECO2_DESIGN) eco2-final $(GRADE_VIEWS)/pdr_slice.lef
	@failed=0; \
	$(call eco2_make,check-views) || failed=1; \
	mkdir -p $(ECO2_CHECKS); \
	python3 scripts/lef_compare.py $(GRADE_VIEWS)/pdr_slice.lef $(ECO2_VIEWS)/pdr_slice.lef > $(ECO2_CHECKS)/abstract.log 2>&1 || failed=1; \
	$(call report,$(ECO2_CHECKS)/abstract.log,abstract comparison) || failed=1; \
	exit $$failed

eco2-lef-compare-bad: $(GRADE_VIEWS)/pdr_slice.lef $(ECO2_VIEWS)/pdr_slice.lef
	@mkdir -p $(ECO2_CHECKS)/cases
	@for fault in $(ECO_LEF_CASES); do \
	  name=$$(basename $$fault .sed); \
	  broken=$(ECO2_CHECKS)/cases/$$name.lef; \
	  sed -E -f $$fault $(ECO2_VIEWS)/pdr_slice.lef > $$broken; \
	  if cmp -s $(ECO2_VIEWS)/pdr_slice.lef $$broken; then echo "$$name: changes nothing"; exit 1; fi; \
	  if python3 scripts/lef_compare.py $(GRADE_VIEWS)/pdr_slice.lef $$broken > $${broken%.lef}.log 2>&1; then \
	    echo "$$name: the comparison passed a bad abstract"; exit 1; \
	  fi; \
	  $(call judge_case,$$name,$${broken%.lef}.log); \
	done

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# The routed layout and its floorplan, and the ECO's changed nets with the
# spares they use over the base's cells
eco2-pictures: $(ECO2_DESIGN) eco2-final $(ECO2_FLOW)/reports/eco2_spares.png
	$(call eco2_make,$(ECO2_FLOW)/reports/routed.png $(ECO2_FLOW)/reports/floorplan.png)

$(ECO2_FLOW)/reports/eco2_spares.png: $(ECO2)/results/12_eco2.def $(ECO2)/results/12_eco2_nets.txt $(ECO2_EDITS) flow/spare_picture.py
	@mkdir -p $(@D)
	PICTURE_IN=$(abspath $<) PICTURE_NETS=$(abspath $(ECO2)/results/12_eco2_nets.txt) PICTURE_EDITS=$(abspath $(ECO2_EDITS)) \
	  PICTURE_OUT=$(abspath $@) python3 flow/spare_picture.py

# ------------------------------------------------------------------------------
# Energy per beat
# ------------------------------------------------------------------------------

ECO2_STREAMING := $(ECO2)/power/9_eco/activity/streaming.txt

eco2-power-points: $(ECO2_DESIGN) $(GRADE_TIMESCALE) eco2-final
	$(call eco2_make,power-points)

# Reported against release 1.2's, with the grade's bound
eco2-energy:
	@mkdir -p $(ECO2)/power
	@python3 scripts/beat_energy.py --most $(GRADE_ENERGY_MOST) --point release_1.2 $(ECO_SIGNOFF) $(ECO_STREAMING) \
	  --point eco2_1100 $(ECO2_SIGNOFF) $(ECO2_STREAMING) > $(ECO2)/power/energy.log 2>&1; \
	status=$$?; \
	$(call report,$(ECO2)/power/energy.log,beat energy) || status=1; \
	exit $$status
