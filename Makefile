# ==============================================================================
# Makefile  Synthesis, layout, hand-off views and checks
# ==============================================================================

include tools/tools.mk

LANES   ?= 8
RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BUILD   := build
FLOW    := $(BUILD)/flow
RESULTS := $(FLOW)/results
REPORTS := $(FLOW)/reports
LOGS    := $(FLOW)/logs
STAMPS  := $(FLOW)/stamps
SIGNOFF := signoff/pdr_slice.toml

# Constraints of each mode, and a settings file that a speed grade reads after
# flow/settings.tcl. The grade's make include sets all three on a make of its own.
FUNC_SDC   := constraints/func.sdc
SHIFT_SDC  := constraints/shift.sdc
FLOW_GRADE :=
FLOW_GRADE_INPUTS :=

# make signoff SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=

FLOW_SCRIPTS := flow/settings.tcl flow/load.tcl flow/checks.tcl $(FLOW_GRADE) $(FLOW_GRADE_INPUTS)

export FLOW_RESULTS := $(abspath $(RESULTS))
export FLOW_REPORTS := $(abspath $(REPORTS))
export FLOW_SDC     := $(abspath $(FUNC_SDC))
export FLOW_SHIFT_SDC := $(abspath $(SHIFT_SDC))
export FLOW_GRADE_SETTINGS := $(if $(FLOW_GRADE),$(abspath $(FLOW_GRADE)))

.PHONY: all synth floorplan scan global place cts route eco gds views pictures \
        timing-modes check-constraints-bad check-floorplan check-floorplan-bad \
        equivalence early signoff ci clean FORCE
.DELETE_ON_ERROR:

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates: each
# stamp holds a hash of the inputs and is rewritten only when that hash moves.
# Each make writes its own temporary file, since two makes can share a stamp.
define content_stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { cat $(2) | sha256sum; echo "$(LANES) $(3)"; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call content_stamp,synth,$(RTL) tools/synth.tcl $(FUNC_SDC),synth $(SYNTH_KEEP_MODULES)))
$(eval $(call content_stamp,floorplan,$(FLOW)/synth/pdr_slice.v $(FLOW_SCRIPTS) flow/floorplan.tcl flow/power_grid.tcl,floorplan))
$(eval $(call content_stamp,scan,$(RESULTS)/2_floorplan.def $(FLOW_SCRIPTS) flow/scan.tcl,scan))
$(eval $(call content_stamp,global,$(RESULTS)/3_scan.def $(FLOW_SCRIPTS) flow/global_place.tcl,global))
$(eval $(call content_stamp,place,$(RESULTS)/4_global.def $(FLOW_SCRIPTS) flow/place.tcl,place))
$(eval $(call content_stamp,cts,$(RESULTS)/6_placed.def $(FLOW_SCRIPTS) flow/summary.tcl flow/cts.tcl $(FUNC_SDC) $(SHIFT_SDC),cts))
$(eval $(call content_stamp,route,$(RESULTS)/7_cts.def $(FLOW_SCRIPTS) flow/summary.tcl flow/route.tcl $(FUNC_SDC) $(SHIFT_SDC),route))
$(eval $(call content_stamp,eco,$(RESULTS)/8_routed.def $(FLOW_SCRIPTS) flow/summary.tcl flow/eco.tcl $(FUNC_SDC) $(SHIFT_SDC),eco))
$(eval $(call content_stamp,modes,$(RESULTS)/4_global.def $(FUNC_SDC) $(SHIFT_SDC) flow/untimed.tcl,modes))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(FLOW)/synth/pdr_slice.v

$(FLOW)/synth/pdr_slice.v: $(STAMPS)/synth
	$(call synthesize,$(FLOW)/synth,$(LANES),$(abspath $(FUNC_SDC)),$(abspath $(RTL)))

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

floorplan: $(RESULTS)/2_floorplan.odb
scan:      $(RESULTS)/3_scan.odb
global:    $(RESULTS)/4_global.odb timing-modes
place:     $(RESULTS)/6_placed.odb timing-modes

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(RESULTS) $(REPORTS)
	$(call layout_stage,flow/floorplan.tcl,clocked,$(LOGS)/2_floorplan.log,FLOW_NETLIST=$(abspath $(FLOW)/synth/pdr_slice.v))

$(RESULTS)/2_floorplan.def: $(RESULTS)/2_floorplan.odb

$(RESULTS)/3_scan.odb: $(STAMPS)/scan
	$(call layout_stage,flow/scan.tcl,clocked,$(LOGS)/3_scan.log)

$(RESULTS)/3_scan.def: $(RESULTS)/3_scan.odb

$(RESULTS)/4_global.odb: $(STAMPS)/global
	$(call layout_stage,flow/global_place.tcl,clocked,$(LOGS)/4_global.log)

$(RESULTS)/4_global.def $(RESULTS)/4_global.v: $(RESULTS)/4_global.odb

$(RESULTS)/6_placed.odb: $(STAMPS)/place
	$(call layout_stage,flow/place.tcl,placement power_grid clocked,$(LOGS)/6_placed.log)
	@cat $(REPORTS)/6_placed_slack.txt

$(RESULTS)/6_placed.def $(RESULTS)/6_placed.v: $(RESULTS)/6_placed.odb

# ------------------------------------------------------------------------------
# Clock tree, routing and ECO
# ------------------------------------------------------------------------------

cts:   $(RESULTS)/7_cts.odb
route: $(RESULTS)/8_routed.odb
eco:   $(RESULTS)/9_eco.odb

$(RESULTS)/7_cts.odb: $(STAMPS)/cts
	$(call layout_stage,flow/cts.tcl,placement power_grid clocked,$(LOGS)/7_cts.log)
	@cat $(REPORTS)/7_cts_slack.txt $(REPORTS)/7_cts_macros.txt | head -40

$(RESULTS)/7_cts.def: $(RESULTS)/7_cts.odb

$(RESULTS)/8_routed.odb: $(STAMPS)/route
	$(call layout_stage,flow/route.tcl,placement power_grid clocked routed route_violations,$(LOGS)/8_routed.log)
	@cat $(REPORTS)/8_routed_slack.txt

$(RESULTS)/8_routed.def $(RESULTS)/8_routed.spef: $(RESULTS)/8_routed.odb

$(RESULTS)/9_eco.odb: $(STAMPS)/eco
	$(call layout_stage,flow/eco.tcl,placement power_grid clocked routed route_violations,$(LOGS)/9_eco.log)
	@cat $(REPORTS)/9_eco_slack.txt

$(RESULTS)/9_eco.def $(RESULTS)/9_eco.v: $(RESULTS)/9_eco.odb

# ------------------------------------------------------------------------------
# GDS and hand-off views
# ------------------------------------------------------------------------------

VIEWS := $(FLOW)/views

gds: $(RESULTS)/pdr_slice.gds

# The cell layouts are merged by KLayout, and the SRAM macros stay empty cells.
# The DEF comes with the database and has no recipe of its own, so the
# database is named too: a rerun of the last stage then renews the GDS.
$(RESULTS)/pdr_slice.gds: $(RESULTS)/9_eco.def $(RESULTS)/9_eco.odb flow/gds.py
	@mkdir -p $(LOGS)
	GDS_DEF=$(abspath $<) GDS_OUT=$(abspath $@) klayout -zz -r flow/gds.py > $(LOGS)/gds.log 2>&1 \
	  || { tail -20 $(LOGS)/gds.log; exit 1; }
	@grep '^gds:' $(LOGS)/gds.log

.PHONY: check-views check-lef compare-liberty check-views-bad

VIEW_FILES := $(addprefix $(VIEWS)/pdr_slice,.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)
VIEW_MODEL_SDC := $(FLOW)/view_model.sdc

# Every view and its manifest. From a clean checkout this runs synthesis and
# every layout stage first. The manifest is written again on each call, so
# that it names the commit and tree state of the views it lists.
views: $(VIEWS)/manifest.txt

$(VIEWS)/manifest.txt: $(VIEW_FILES) scripts/manifest.sh FORCE
	sh scripts/manifest.sh $(VIEWS) $(notdir $(VIEW_FILES)) > $@
	@cat $@

$(VIEWS)/pdr_slice.gds: $(RESULTS)/pdr_slice.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# The timing views come from constraints without the driving cells, which a
# timing model would count into every arc, and each corner has a session of
# its own, so that neither takes the other's clock-to-output
$(VIEW_MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(VIEWS)/pdr_slice_slow.lib $(VIEWS)/pdr_slice_slow.spef $(VIEWS)/pdr_slice.lef $(VIEWS)/pdr_slice.v &: $(RESULTS)/9_eco.odb $(VIEW_MODEL_SDC) flow/views.tcl
	@mkdir -p $(VIEWS)
	$(call layout_stage,flow/views.tcl,setup hold limits,$(LOGS)/views_slow.log,FLOW_CORNER=slow FLOW_VIEWS=$(abspath $(VIEWS)) FLOW_SDC=$(abspath $(VIEW_MODEL_SDC)))

$(VIEWS)/pdr_slice_fast.lib $(VIEWS)/pdr_slice_fast.spef &: $(RESULTS)/9_eco.odb $(VIEW_MODEL_SDC) flow/views.tcl
	@mkdir -p $(VIEWS)
	$(call layout_stage,flow/views.tcl,setup hold limits,$(LOGS)/views_fast.log,FLOW_CORNER=fast FLOW_VIEWS=$(abspath $(VIEWS)) FLOW_SDC=$(abspath $(VIEW_MODEL_SDC)))

# Each mode's constraints are written with the slow parasitics loaded, so
# that its port budgets name the reference register that sign-off finds
define mode_view
$(VIEWS)/pdr_slice_$(1).sdc: $(RESULTS)/9_eco.odb $(VIEWS)/pdr_slice_slow.spef $(2) flow/views.tcl
	$$(call layout_stage,flow/views.tcl,,$(LOGS)/views_$(1).log,FLOW_MODE=$(1) FLOW_VIEWS=$(abspath $(VIEWS)) FLOW_SDC=$(abspath $(2)))
endef

$(eval $(call mode_view,func,$(FUNC_SDC)))
$(eval $(call mode_view,shift,$(SHIFT_SDC)))

# ------------------------------------------------------------------------------
# Checks of the hand-off views
# ------------------------------------------------------------------------------

VIEW_CHECKS := $(FLOW)/view_checks
COMPARISON  := $(VIEW_CHECKS)/liberty

# $(call lef_check,abstract): pins, size and obstructions against the
# interface description and the frozen outline, or the specification's outline
# named by LEF_OUTLINE (rows 'NAME die' and 'NAME core')
LEF_OUTLINE ?=
lef_check = python3 scripts/lef_check.py --lef $(1) --interface doc/interface.rst \
  --specification doc/specification.rst --technology $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(if $(LEF_OUTLINE),--outline "$(LEF_OUTLINE)")

# $(call comparison_inputs,side,corner,folder)
comparison_inputs = CHECK_SETTINGS=flow/settings.tcl CHECK_SIDE=$(1) CHECK_CORNER=$(2) \
  CHECK_NETLIST=$(abspath $(VIEWS)/pdr_slice.v) CHECK_SDC=$(abspath $(FUNC_SDC)) CHECK_FOLDER=$(abspath $(3))

# The abstract's check, ending in its verdict
lef_check_step = mkdir -p $(VIEW_CHECKS); \
  $(call lef_check,$(VIEWS)/pdr_slice.lef) > $(VIEW_CHECKS)/lef.log 2>&1; \
  status=$$?; \
  $(call report,$(VIEW_CHECKS)/lef.log,lef check) || status=1; \
  exit $$status

# Setup at SS and hold at FF, each timing view in a wrapper against the block
comparison_step = status=0; \
  for corner in SS FF; do \
    view=$$([ $$corner = SS ] && echo slow || echo fast); \
    $(call layout_script,scripts/liberty_compare.tcl,$(call comparison_inputs,model,$$corner,$(COMPARISON)) \
      CHECK_LIBERTY=$(abspath $(VIEWS))/pdr_slice_$$view.lib) > $(COMPARISON)/model_$$corner.log 2>&1 || status=1; \
    $(call report,$(COMPARISON)/model_$$corner.log,liberty comparison at) || status=1; \
  done; \
  exit $$status

COMPARISON_INPUTS := $(COMPARISON)/block_SS.txt $(COMPARISON)/block_FF.txt $(VIEWS)/pdr_slice_slow.lib $(VIEWS)/pdr_slice_fast.lib

# Both checks run even when the first fails
check-views: $(VIEWS)/pdr_slice.lef $(COMPARISON_INPUTS)
	@failed=0; \
	( $(lef_check_step) ) || failed=1; \
	( $(comparison_step) ) || failed=1; \
	exit $$failed

check-lef: $(VIEWS)/pdr_slice.lef
	@$(lef_check_step)

compare-liberty: $(COMPARISON_INPUTS)
	@$(comparison_step)

# The routed block at one corner, from the hand-off netlist and parasitics
# $(call block_timing,corner,view corner)
define block_timing
$(COMPARISON)/block_$(1).txt: $(VIEWS)/pdr_slice.v $(VIEWS)/pdr_slice_$(2).spef $(FUNC_SDC) scripts/liberty_compare.tcl
	@mkdir -p $$(@D)
	@echo "block timing at $(1)"
	@$$(call layout_script,scripts/liberty_compare.tcl,$$(call comparison_inputs,block,$(1),$(COMPARISON)) \
	  CHECK_SPEF=$$(abspath $(VIEWS)/pdr_slice_$(2).spef)) > $$(@D)/block_$(1).log 2>&1 \
	  || { grep '^FAIL' $$(@D)/block_$(1).log || tail -20 $$(@D)/block_$(1).log; rm -f $$@; exit 1; }
endef

$(eval $(call block_timing,SS,slow))
$(eval $(call block_timing,FF,fast))

# Each case holds one fault and must fail its check. A case named
# views_liberty_* breaks the slow timing view, any other the abstract.
VIEW_CASES := $(sort $(wildcard tests/cases/views_*.sed))

check-views-bad: $(VIEWS)/pdr_slice.lef $(VIEWS)/pdr_slice_slow.lib $(COMPARISON)/block_SS.txt
	@mkdir -p $(VIEW_CHECKS)/cases
	@for fault in $(VIEW_CASES); do \
	  name=$$(basename $$fault .sed); \
	  folder=$(VIEW_CHECKS)/cases/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  case $$name in \
	    views_liberty_*) source=$(VIEWS)/pdr_slice_slow.lib; broken=$$folder/pdr_slice_slow.lib ;; \
	    *)               source=$(VIEWS)/pdr_slice.lef;      broken=$$folder/pdr_slice.lef ;; \
	  esac; \
	  sed -E -f $$fault $$source > $$broken; \
	  if cmp -s $$source $$broken; then echo "$$name: changes nothing in $$source"; exit 1; fi; \
	  case $$name in \
	    views_liberty_*) cp $(COMPARISON)/block_SS.txt $(COMPARISON)/reference_SS.txt $$folder; \
	      $(call layout_script,scripts/liberty_compare.tcl,$(call comparison_inputs,model,SS,$$folder) CHECK_LIBERTY=$(CURDIR)/$$broken) ;; \
	    *) $(call lef_check,$$broken) ;; \
	  esac > $$folder.log 2>&1 && { echo "$$name: the check passed a bad input"; exit 1; }; \
	  $(call judge_case,$$name,$$folder.log); \
	done

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

.PHONY: floorplan-picture

pictures: $(REPORTS)/placed.png $(REPORTS)/routed.png $(REPORTS)/floorplan.png

$(REPORTS)/placed.png: $(RESULTS)/6_placed.def flow/picture.py
	PICTURE_IN=$(abspath $<) PICTURE_OUT=$(abspath $@) klayout -zz -r flow/picture.py > $(LOGS)/placed_picture.log 2>&1

$(REPORTS)/routed.png: $(RESULTS)/pdr_slice.gds flow/picture.py
	PICTURE_IN=$(abspath $<) PICTURE_OUT=$(abspath $@) klayout -zz -r flow/picture.py > $(LOGS)/routed_picture.log 2>&1

# The worst path of one group over the final layout, whole and zoomed to its
# region. PATH_REPORT can name sign-off's own setup report.
PATH_REPORT ?= $(REPORTS)/9_eco_paths.txt
PATH_GROUP  ?= clk

.PHONY: path-pictures

path-pictures: $(REPORTS)/worst_path.png

$(REPORTS)/worst_path.png $(REPORTS)/worst_path_zoom.png &: $(RESULTS)/9_eco.def $(RESULTS)/9_eco.odb $(PATH_REPORT) flow/path_picture.py
	@mkdir -p $(LOGS)
	PICTURE_IN=$(abspath $<) PICTURE_PATHS=$(abspath $(PATH_REPORT)) PICTURE_GROUP=$(PATH_GROUP) \
	  PICTURE_OUT=$(abspath $(REPORTS)/worst_path.png) PICTURE_ZOOM_OUT=$(abspath $(REPORTS)/worst_path_zoom.png) \
	  klayout -zz -r flow/path_picture.py > $(LOGS)/path_picture.log 2>&1 || { tail -5 $(LOGS)/path_picture.log; exit 1; }
	@grep 'path picture' $(LOGS)/path_picture.log

# Units, macros, pins and straps of the final layout. FLOORPLAN_DEF can name
# an earlier stage's DEF, such as 6_placed.def, before the ECO has run.
FLOORPLAN_DEF ?= $(RESULTS)/9_eco.def

floorplan-picture: $(REPORTS)/floorplan.png

$(REPORTS)/floorplan.png: $(FLOORPLAN_DEF) flow/floorplan_picture.py
	@mkdir -p $(LOGS)
	PICTURE_IN=$(abspath $<) PICTURE_OUT=$(abspath $@) klayout -zz -r flow/floorplan_picture.py > $(LOGS)/floorplan_picture.log 2>&1 \
	  || { tail -5 $(LOGS)/floorplan_picture.log; exit 1; }
	@grep 'wrote' $(LOGS)/floorplan_picture.log

# ------------------------------------------------------------------------------
# Congestion map at global route
# ------------------------------------------------------------------------------

# The clock tree's database routed globally as the routing stage routes it,
# with the tracks and usage of every gcell edge checked against the router's
# own report. CONGESTION_STAGE can name another stage.
CONGESTION_STAGE ?= 7_cts

.PHONY: congestion-picture

congestion-picture: $(REPORTS)/congestion.png

$(REPORTS)/congestion.csv: $(RESULTS)/$(CONGESTION_STAGE).odb $(FLOW_SCRIPTS) flow/congestion.tcl
	@mkdir -p $(REPORTS)
	$(call layout_stage,flow/congestion.tcl,clocked,$(LOGS)/congestion.log,FLOW_STAGE=$(CONGESTION_STAGE))
	@grep '^congestion' $(LOGS)/congestion.log

$(REPORTS)/congestion.png: $(REPORTS)/congestion.csv $(RESULTS)/$(CONGESTION_STAGE).def flow/congestion_picture.py
	PICTURE_MAP=$(abspath $<) PICTURE_IN=$(abspath $(RESULTS)/$(CONGESTION_STAGE).def) PICTURE_OUT=$(abspath $@) \
	  klayout -zz -r flow/congestion_picture.py > $(LOGS)/congestion_picture.log 2>&1 \
	  || { tail -5 $(LOGS)/congestion_picture.log; exit 1; }
	@grep 'wrote' $(LOGS)/congestion_picture.log

# ------------------------------------------------------------------------------
# Timing coverage over both modes
# ------------------------------------------------------------------------------

# An endpoint or clock pin that one mode leaves untimed must be timed by the other
timing-modes: $(REPORTS)/untimed.txt

$(REPORTS)/untimed.txt: $(STAMPS)/modes
	$(call layout_stage,flow/untimed.tcl,clocked,$(LOGS)/untimed_func.log,FLOW_STAGE=4_global FLOW_MODE=func FLOW_SDC=$(abspath $(FUNC_SDC)))
	$(call layout_stage,flow/untimed.tcl,clocked,$(LOGS)/untimed_shift.log,FLOW_STAGE=4_global FLOW_MODE=shift FLOW_SDC=$(abspath $(SHIFT_SDC)))
	comm -12 $(REPORTS)/untimed_func.txt $(REPORTS)/untimed_shift.txt > $@.new
	@if [ -s $@.new ]; then echo "untimed in every mode:"; head -20 $@.new; exit 1; fi
	@mv $@.new $@
	@echo "timing: every endpoint and clock pin is timed in some mode"

# Each case breaks both mode files alike, and the stage or the cover must fail
CONSTRAINT_CASES := $(sort $(wildcard tests/cases/constraints_*.sed))

check-constraints-bad: $(RESULTS)/4_global.odb
	@mkdir -p $(FLOW)/cases
	@for case in $(CONSTRAINT_CASES); do \
	  name=$$(basename $$case .sed); \
	  for mode in func shift; do sed -E -f $$case constraints/$$mode.sdc > $(FLOW)/cases/$${name}_$$mode.sdc; done; \
	  if ( $(call layout_stage,flow/untimed.tcl,clocked,$(FLOW)/cases/$${name}_func.log,FLOW_STAGE=4_global FLOW_MODE=func FLOW_REPORTS=$(abspath $(FLOW)/cases) FLOW_SDC=$(abspath $(FLOW)/cases)/$${name}_func.sdc) ) > /dev/null \
	     && ( $(call layout_stage,flow/untimed.tcl,clocked,$(FLOW)/cases/$${name}_shift.log,FLOW_STAGE=4_global FLOW_MODE=shift FLOW_REPORTS=$(abspath $(FLOW)/cases) FLOW_SDC=$(abspath $(FLOW)/cases)/$${name}_shift.sdc) ) > /dev/null \
	     && ! comm -12 $(FLOW)/cases/untimed_func.txt $(FLOW)/cases/untimed_shift.txt | grep -q .; then \
	    echo "$$name: the constraints passed"; exit 1; \
	  else \
	    echo "$$name: failed as it should"; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------

PLACED_DEF ?= $(RESULTS)/6_placed.def

CHECK_INPUTS = CHECK_DEF=$(abspath $(1)) CHECK_FLOORPLAN=$(abspath $(REPORTS)/floorplan.txt) CHECK_SETTINGS=$(abspath flow/settings.tcl)

check-floorplan: $(PLACED_DEF)
	$(call layout_script,scripts/check_floorplan.tcl,$(call CHECK_INPUTS,$(PLACED_DEF)))

# Each case holds one fault, and the check must fail on every one
FAULT_CASES ?= $(sort $(wildcard tests/cases/floorplan_*.sed))

check-floorplan-bad: $(PLACED_DEF)
	@mkdir -p $(FLOW)/cases
	@for case in $(FAULT_CASES); do \
	  name=$$(basename $$case .sed); \
	  sed -E -f $$case $(PLACED_DEF) > $(FLOW)/cases/$$name.def; \
	  if $(call layout_script,scripts/check_floorplan.tcl,$(call CHECK_INPUTS,$(FLOW)/cases/$$name.def)) \
	       > $(FLOW)/cases/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad input"; exit 1; \
	  else \
	    echo "$$name: failed as it should ($$(grep -m1 FAIL $(FLOW)/cases/$$name.log))"; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

equivalence: $(RESULTS)/6_placed.v
	$(call prove_equivalence,$(FLOW)/equivalence,$(RESULTS)/6_placed.v,$(LANES),$(abspath $(RTL)),$(FLOW)/synth/stages)

# ------------------------------------------------------------------------------
# Early sign-off on the placed layout
# ------------------------------------------------------------------------------

early: $(RESULTS)/6_placed.def
	signoff run $(SIGNOFF) --early $(RESULTS)/6_placed.def --out $(BUILD)/signoff-early

# ------------------------------------------------------------------------------
# Full sign-off from a clean build
# ------------------------------------------------------------------------------

# Rebuilds release 1.1 to the GDS, makes release 1.2's ECO on it, and signs
# off both: every check of the sign-off command, the project's own checks and
# the hand-off views, and for release 1.1 both power operating points with the
# sign-off run's parasitics. Beside it, on the remaining cores, the 1.1 GHz
# grade is built to its GDS with spare cells, release 1.4's metal-only ECO is
# made on it, and both are signed off alike, with the spare cells, the masks
# and the abstracts checked. The compact derivative follows release 1.2 on its
# cores, and the frame-pair derivative follows release 1.4 on its cores, each
# signed off alike. The abstracts and energies that compare the sides are
# checked last. Each step runs even when one before it failed, and
# the target fails if any did. Each side writes its own log.
SIGNOFF_LOGS := $(BUILD)/signoff-logs

.PHONY: signoff-release signoff-grade signoff-compact signoff-frame-pairs signoff-compare

signoff:
	$(MAKE) clean
	$(MAKE) eco1-source grade-source eco2-source compact-source frame-pairs-source
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	echo "release 1.1 and 1.2, then the compact derivative: $(SIGNOFF_LOGS)/release.log, compact.log"; \
	{ $(MAKE) signoff-release > $(SIGNOFF_LOGS)/release.log 2>&1; first=$$?; \
	  $(MAKE) signoff-compact > $(SIGNOFF_LOGS)/compact.log 2>&1 && exit $$first; } & release=$$!; \
	echo "grade and release 1.4, then the frame-pair derivative: $(SIGNOFF_LOGS)/grade.log, frame_pairs.log"; \
	{ $(MAKE) signoff-grade > $(SIGNOFF_LOGS)/grade.log 2>&1; first=$$?; \
	  $(MAKE) signoff-frame-pairs > $(SIGNOFF_LOGS)/frame_pairs.log 2>&1 && exit $$first; } & grade=$$!; \
	wait $$release || status=1; \
	wait $$grade || status=1; \
	$(MAKE) signoff-compare || status=1; \
	grep -h -E '^(SIGNOFF|own checks|signoff side)' $(SIGNOFF_LOGS)/release.log $(SIGNOFF_LOGS)/grade.log \
	  $(SIGNOFF_LOGS)/compact.log $(SIGNOFF_LOGS)/frame_pairs.log; \
	exit $$status

signoff-release:
	$(MAKE) gds
	status=0; \
	$(MAKE) eco1 || status=1; \
	signoff run $(SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks CHECK_SPEF_SS=$(BUILD)/signoff/pdr_slice/parasitics/SS.spef \
	  CHECK_SPEF_FF=$(BUILD)/signoff/pdr_slice/parasitics/FF.spef || status=1; \
	$(MAKE) views check-views pictures || status=1; \
	$(MAKE) power-points || status=1; \
	signoff run $(ECO_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco1-own-checks CHECK_SPEF_SS=$(BUILD)/signoff/pdr_slice_eco1/parasitics/SS.spef \
	  CHECK_SPEF_FF=$(BUILD)/signoff/pdr_slice_eco1/parasitics/FF.spef || status=1; \
	$(MAKE) eco1-nets eco1-views eco1-check-views eco1-pictures eco1-bad eco1-power-points || status=1; \
	echo "signoff side release: exit $$status"; \
	exit $$status

signoff-grade:
	status=0; \
	$(MAKE) grade-gds || status=1; \
	$(MAKE) grade-spare-check grade-spare-check-bad grade-spare-picture || status=1; \
	$(MAKE) eco2-synth eco2-layout eco2-masks eco2-bad || status=1; \
	signoff run $(GRADE_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) grade-own-checks CHECK_SPEF_SS=$(GRADE_SIGNOFF_OUT)/parasitics/SS.spef \
	  CHECK_SPEF_FF=$(GRADE_SIGNOFF_OUT)/parasitics/FF.spef || status=1; \
	for target in grade-views grade-pictures grade-path-pictures grade-power-points; do \
	  $(MAKE) $$target || status=1; \
	done; \
	signoff run $(ECO2_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco2-own-checks CHECK_SPEF_SS=$(ECO2_SIGNOFF_OUT)/parasitics/SS.spef \
	  CHECK_SPEF_FF=$(ECO2_SIGNOFF_OUT)/parasitics/FF.spef || status=1; \
	for target in eco2-views eco2-check-views eco2-lef-compare-bad eco2-pictures eco2-power-points; do \
	  $(MAKE) $$target || status=1; \
	done; \
	echo "signoff side grade: exit $$status"; \
	exit $$status

# The compact derivative to its GDS with spare cells, signed off with its own
# checks, views, pictures and power points. It follows release 1.1 and 1.2 on
# their cores, and its comparisons with release 1.2 run last.
signoff-compact:
	status=0; \
	$(MAKE) compact-gds || status=1; \
	$(MAKE) compact-pins-bad compact-spare-check compact-spare-check-bad compact-spare-picture || status=1; \
	signoff run $(COMPACT_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) compact-own-checks CHECK_SPEF_SS=$(COMPACT_SIGNOFF_OUT)/parasitics/SS.spef \
	  CHECK_SPEF_FF=$(COMPACT_SIGNOFF_OUT)/parasitics/FF.spef || status=1; \
	for target in compact-views compact-pictures compact-congestion-picture compact-path-pictures \
	    compact-power-points; do \
	  $(MAKE) $$target || status=1; \
	done; \
	echo "signoff side compact: exit $$status"; \
	exit $$status

# The frame-pair derivative to its GDS with spare cells, signed off with its
# own checks, views, pictures and power points. It follows release 1.4 on its
# cores, and its comparisons with release 1.5 run last.
signoff-frame-pairs:
	status=0; \
	$(MAKE) frame-pairs-gds || status=1; \
	$(MAKE) frame-pairs-wrapper-test frame-pairs-wrapper-test-bad || status=1; \
	$(MAKE) frame-pairs-spare-check frame-pairs-spare-check-bad frame-pairs-spare-picture || status=1; \
	signoff run $(PAIRS_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) frame-pairs-own-checks CHECK_SPEF_SS=$(PAIRS_SIGNOFF_OUT)/parasitics/SS.spef \
	  CHECK_SPEF_FF=$(PAIRS_SIGNOFF_OUT)/parasitics/FF.spef || status=1; \
	for target in frame-pairs-views frame-pairs-pictures frame-pairs-congestion-picture frame-pairs-path-pictures \
	    frame-pairs-power-points; do \
	  $(MAKE) $$target || status=1; \
	done; \
	echo "signoff side frame pairs: exit $$status"; \
	exit $$status

# The grade's and the compact derivative's abstracts against release 1.2's,
# the frame-pair derivative's against release 1.5's, and the layouts' energy
# per beat against release 1.2's and 1.5's
signoff-compare:
	status=0; \
	for target in grade-check-views grade-lef-compare-bad grade-energy grade-energy-bad eco2-energy \
	    compact-check-views compact-lef-compare-bad compact-energy compact-energy-bad \
	    frame-pairs-check-views frame-pairs-lef-compare-bad frame-pairs-energy frame-pairs-energy-bad; do \
	  $(MAKE) $$target || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# CI and housekeeping
# ------------------------------------------------------------------------------

ci:
	.ci/run

clean:
	rm -rf $(FLOW) $(BUILD)/eco1 $(BUILD)/signoff-early $(BUILD)/signoff-ci $(BUILD)/signoff-ci-eco1 \
	  $(GRADE) $(BUILD)/signoff-ci-grade $(BUILD)/signoff-ci-grade-bench $(ECO2) $(BUILD)/signoff-ci-eco2-bench \
	  $(COMPACT) $(BUILD)/signoff-ci-compact $(BUILD)/signoff-ci-compact-bench \
	  $(PAIRS) $(BUILD)/signoff-ci-frame-pairs $(BUILD)/signoff-ci-frame-pairs-bench $(SIGNOFF_LOGS)

FORCE:

include scripts/checks.mk
include eco/eco.mk
include eco/layout.mk
include scripts/eco_patch.mk
include grade/grade.mk
include grade/spares.mk
include eco/eco2.mk
include eco/eco2_layout.mk
include eco/eco2_checks.mk
include compact/compact.mk
include frame_pairs/frame_pairs.mk
include frame_pairs/wrapper_test.mk
include compact/reset_test.mk
