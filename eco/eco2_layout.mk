# ==============================================================================
# eco2_layout.mk  Metal-only layout of the stall-flag ECO
# ==============================================================================

# The edits come from the base's final netlist and DEF, and only connections
# change. The changed nets are routed in a scratch session and spliced into
# the base's final DEF, which sign-off then compares with the base.

ECO2_BASE    := $(GRADE)/flow/results
ECO2_NEW     := $(ECO2)/synth/pdr_slice.v
ECO2_EDITS   := $(ECO2)/edits.eco
ECO2_RESULTS := $(ECO2)/results
ECO2_REPORTS := $(ECO2)/reports
ECO2_LOGS    := $(ECO2)/logs
ECO2_STAMPS  := $(ECO2)/stamps
ECO2_CASES   := $(ECO2)/cases

ECO2_LEF := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef fakeram7_256x32.lef fakeram_256x128.lef)

ECO2_SCRIPTS := flow/settings.tcl flow/load.tcl $(GRADE_FLOW) $(GRADE_FUNC) $(GRADE_SHIFT)

# The ECO's routing and its checks are small, and run on 4 threads beside
# the other builds
ECO2_THREADS := 4

ECO2_ENVIRONMENT := FLOW_RESULTS=$(abspath $(ECO2_RESULTS)) FLOW_REPORTS=$(abspath $(ECO2_REPORTS)) \
  FLOW_GRADE_SETTINGS=$(abspath $(GRADE_FLOW)) FLOW_SDC=$(abspath $(GRADE_FUNC)) FLOW_SHIFT_SDC=$(abspath $(GRADE_SHIFT)) \
  ECO_BASE_DEF=$(abspath $(ECO2_BASE)/9_eco.def) ECO_EDITS=$(abspath $(ECO2_EDITS))

# $(call eco2_map,base DEF,edit file,report): the mapper on the base
eco2_map = python3 scripts/eco2_map.py --netlist $(ECO2_BASE)/9_eco.v --def $(1) --new $(ECO2_NEW) \
  --lef $(ECO2_LEF) --edits $(2) --report $(3)

# $(call eco2_check,netlist,edit file,report): the edits on the netlist against
# the new netlist by simulation
eco2_check = python3 scripts/eco_patch.py --old $(1) --new $(ECO2_NEW) --check $(2) \
  --report $(3) --inserted 'scan_out*' --spares spare_ --small-values

# $(call eco2_masks,ECO GDS,mask list,bad case): the layers of the ECO's GDS that differ from the base's
eco2_masks = GDS_BASE=$(abspath $(ECO2_BASE)/pdr_slice.gds) GDS_ECO=$(abspath $(1)) GDS_MASKS=$(2) \
  GDS_CASE=$(3) GDS_THREADS=$(ECO2_THREADS) klayout -zz -r scripts/gds_layers.py

.PHONY: eco2-edits eco2-layout eco2-masks eco2-bad

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# As the Makefile's stamps: a hash of the inputs, rewritten only when it moves
define eco2_stamp
$(ECO2_STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call eco2_stamp,edits,$(ECO2_BASE)/9_eco.v $(ECO2_BASE)/9_eco.def $(ECO2_NEW) scripts/eco2_map.py scripts/eco_patch.py))
$(eval $(call eco2_stamp,route,$(ECO2_EDITS) $(ECO2_BASE)/9_eco.def $(ECO2_SCRIPTS) flow/eco2.tcl scripts/def_splice.py))
$(eval $(call eco2_stamp,save,$(ECO2_RESULTS)/12_eco2.def $(ECO2_EDITS) $(ECO2_SCRIPTS) flow/eco2_save.tcl))
$(eval $(call eco2_stamp,gds,$(ECO2_RESULTS)/12_eco2.def flow/gds.py))
$(eval $(call eco2_stamp,timing,$(ECO2_RESULTS)/12_eco2.odb $(ECO2_EDITS) $(ECO2_SCRIPTS) flow/summary.tcl flow/eco2_timing.tcl))
$(eval $(call eco2_stamp,masks,$(ECO2_RESULTS)/pdr_slice.gds $(ECO2_BASE)/pdr_slice.gds scripts/gds_layers.py))

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# The mapper checks its edits by simulation, and the patcher checks them
# again on its own
eco2-edits: $(ECO2_EDITS)

$(ECO2_EDITS): $(ECO2_STAMPS)/edits
	@mkdir -p $(ECO2)
	@$(call eco2_map,$(ECO2_BASE)/9_eco.def,$@.new,$(ECO2)/edits.txt) > $(ECO2)/edits.log 2>&1 \
	  || { grep -E '^FAIL' $(ECO2)/edits.log; rm -f $@.new; exit 1; }
	@grep -E '^(Longest|Spares used|Changed nets|PASS)' $(ECO2)/edits.txt
	@$(call eco2_check,$(ECO2_BASE)/9_eco.v,$@.new,$(ECO2)/edits_check.txt) > $(ECO2)/edits_check.log 2>&1 \
	  || { grep FAIL $(ECO2)/edits_check.log; rm -f $@.new; exit 1; }
	@grep -E '^PASS' $(ECO2)/edits_check.log
	@mv $@.new $@

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

eco2-layout: $(ECO2_RESULTS)/12_eco2.odb $(ECO2_RESULTS)/pdr_slice.gds $(ECO2_REPORTS)/12_eco2_new_paths.txt

$(ECO2_RESULTS)/12_eco2.def: LAYOUT_THREADS := $(ECO2_THREADS)
$(ECO2_RESULTS)/12_eco2.def: $(ECO2_STAMPS)/route
	@mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	$(call layout_stage,flow/eco2.tcl,route_violations,$(ECO2_LOGS)/12_eco2_route.log,$(ECO2_ENVIRONMENT))
	@grep '^eco2:' $(ECO2_LOGS)/12_eco2_route.log
	python3 scripts/def_splice.py $(ECO2_BASE)/9_eco.def $(ECO2_RESULTS)/12_eco2_routes.def \
	  $(ECO2_RESULTS)/12_eco2_nets.txt $@ > $(ECO2_LOGS)/12_eco2_splice.log 2>&1 \
	  || { cat $(ECO2_LOGS)/12_eco2_splice.log; exit 1; }
	@cat $(ECO2_LOGS)/12_eco2_splice.log

$(ECO2_RESULTS)/12_eco2.odb: LAYOUT_THREADS := $(ECO2_THREADS)
# The layout's own netlist, its spare flops named as the registers that they
# hold, must match the new netlist as the edits did
$(ECO2_RESULTS)/12_eco2.odb: $(ECO2_STAMPS)/save
	$(call layout_stage,flow/eco2_save.tcl,placement routed,$(ECO2_LOGS)/12_eco2_save.log,$(ECO2_ENVIRONMENT))
	@grep '^eco2:' $(ECO2_LOGS)/12_eco2_save.log
	@grep '^reuse' $(ECO2_EDITS) > $(ECO2_RESULTS)/12_eco2_reuse.eco
	@$(call eco2_check,$(ECO2_RESULTS)/12_eco2.v,$(ECO2_RESULTS)/12_eco2_reuse.eco,$(ECO2_REPORTS)/12_eco2_netlist_check.txt) \
	  > $(ECO2_LOGS)/12_eco2_netlist_check.log 2>&1 || { grep FAIL $(ECO2_LOGS)/12_eco2_netlist_check.log; exit 1; }
	@grep '^PASS' $(ECO2_LOGS)/12_eco2_netlist_check.log

$(ECO2_RESULTS)/12_eco2.v: $(ECO2_RESULTS)/12_eco2.odb

$(ECO2_RESULTS)/pdr_slice.gds: $(ECO2_STAMPS)/gds
	GDS_DEF=$(abspath $(ECO2_RESULTS)/12_eco2.def) GDS_OUT=$(abspath $@) klayout -zz -r flow/gds.py > $(ECO2_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO2_LOGS)/gds.log; exit 1; }
	@grep '^gds:' $(ECO2_LOGS)/gds.log

# Setup at SS and hold at FF of every path through a used spare, on
# extracted parasitics
$(ECO2_REPORTS)/12_eco2_new_paths.txt: LAYOUT_THREADS := $(ECO2_THREADS)
$(ECO2_REPORTS)/12_eco2_new_paths.txt: $(ECO2_STAMPS)/timing
	$(call layout_stage,flow/eco2_timing.tcl,clocked,$(ECO2_LOGS)/12_eco2_timing.log,$(ECO2_ENVIRONMENT))
	@awk 'NR == 1 || !seen[$$1 $$2]++' $@

# ------------------------------------------------------------------------------
# Masks
# ------------------------------------------------------------------------------

# Every layer of the ECO's GDS against the base's; only M1 to M5 and V1 to
# V4 may differ
eco2-masks: $(ECO2_RESULTS)/masks.txt

$(ECO2_RESULTS)/masks.txt: $(ECO2_STAMPS)/masks
	@$(call eco2_masks,$(ECO2_RESULTS)/pdr_slice.gds,$(abspath $@.new),) > $(ECO2_LOGS)/masks.log 2>&1; \
	status=$$?; \
	$(call report,$(ECO2_LOGS)/masks.log,mask comparison) || status=1; \
	if [ $$status = 0 ]; then mv $@.new $@; else rm -f $@.new; exit 1; fi

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------

# Each case holds one fault and must fail its check with the text on its
# 'expect:' line: eco2_edits_* edit the edit file for the patcher's check,
# eco2_map_* the base DEF for the mapper, eco2_base_* the base DEF and
# eco2_route_* the edit file for the routing stage, eco2_routed_* the routed
# DEF for the routing stage's own checks, eco2_splice_* the spliced DEF for
# the save stage's marker check, and eco2_masks_* add shapes to the ECO's
# GDS. A truncated copy of the ECO's GDS must fail the mask comparison as well,
# and the routing stage's checks alone must pass on its own routes. The save
# stage prints its marker count before it stops, and the router ends a run
# with markers as failed by itself, so a splice case is judged on the line
# of the stage's error alone.
ECO2_BAD_EDITS  := $(sort $(wildcard tests/cases/eco2_edits_*.sed))
ECO2_BAD_MAP    := $(sort $(wildcard tests/cases/eco2_map_*.sed))
ECO2_BAD_ROUTE  := $(sort $(wildcard tests/cases/eco2_base_*.sed tests/cases/eco2_route_*.sed))
ECO2_BAD_ROUTED := $(sort $(wildcard tests/cases/eco2_routed_*.sed))
ECO2_BAD_SPLICE := $(sort $(wildcard tests/cases/eco2_splice_*.sed))
ECO2_BAD_MASKS  := $(sort $(wildcard tests/cases/eco2_masks_*.txt))

# $(call eco2_recheck,folder,log): the routing stage's checks alone on the
# routed DEF and nets list in a folder
eco2_recheck = $(call layout_stage,flow/eco2.tcl,,$(2),$(ECO2_ENVIRONMENT) ECO_RECHECK=1 \
  FLOW_RESULTS=$(abspath $(1)) FLOW_REPORTS=$(abspath $(1)))

eco2-bad: LAYOUT_THREADS := $(ECO2_THREADS)
eco2-bad: $(ECO2_EDITS) $(ECO2_RESULTS)/12_eco2.def $(ECO2_RESULTS)/pdr_slice.gds
	@rm -rf $(ECO2_CASES) && mkdir -p $(ECO2_CASES)
	@for fault in $(ECO2_BAD_EDITS); do \
	  name=$$(basename $$fault .sed); \
	  sed -E -f $$fault $(ECO2_EDITS) > $(ECO2_CASES)/$$name.eco; \
	  if cmp -s $(ECO2_EDITS) $(ECO2_CASES)/$$name.eco; then echo "$$name: changes nothing"; exit 1; fi; \
	  if $(call eco2_check,$(ECO2_BASE)/9_eco.v,$(ECO2_CASES)/$$name.eco,$(ECO2_CASES)/$$name.txt) \
	       > $(ECO2_CASES)/$$name.log 2>&1; then \
	    echo "$$name: the check passed bad edits"; exit 1; fi; \
	  expect="$(call expected_failure,$$fault)"; \
	  if ! grep -qF "$$expect" $(ECO2_CASES)/$$name.log; then echo "$$name: failed, but without '$$expect'"; exit 1; fi; \
	  echo "$$name: failed as it should"; grep -F -m1 "$$expect" $(ECO2_CASES)/$$name.log | sed 's/^ */    /'; \
	done
	@for fault in $(ECO2_BAD_MAP); do \
	  name=$$(basename $$fault .sed); \
	  sed -E -f $$fault $(ECO2_BASE)/9_eco.def > $(ECO2_CASES)/$$name.def; \
	  if cmp -s $(ECO2_BASE)/9_eco.def $(ECO2_CASES)/$$name.def; then echo "$$name: changes nothing"; exit 1; fi; \
	  if $(call eco2_map,$(ECO2_CASES)/$$name.def,$(ECO2_CASES)/$$name.eco,$(ECO2_CASES)/$$name.txt) \
	       > $(ECO2_CASES)/$$name.log 2>&1; then \
	    echo "$$name: the mapper passed a bad base"; exit 1; fi; \
	  $(call judge_case,$$name,$(ECO2_CASES)/$$name.log); \
	  rm -f $(ECO2_CASES)/$$name.def; \
	done
	@for fault in $(ECO2_BAD_ROUTE); do \
	  name=$$(basename $$fault .sed); \
	  mkdir -p $(ECO2_CASES)/$$name; \
	  base=$(ECO2_BASE)/9_eco.def; edits=$(ECO2_EDITS); \
	  case $$name in \
	    eco2_base_*) sed -E -f $$fault $$base > $(ECO2_CASES)/$$name.def; base=$(ECO2_CASES)/$$name.def ;; \
	    *)           sed -E -f $$fault $$edits > $(ECO2_CASES)/$$name.eco; edits=$(ECO2_CASES)/$$name.eco ;; \
	  esac; \
	  if cmp -s $$base $(ECO2_BASE)/9_eco.def && cmp -s $$edits $(ECO2_EDITS); then echo "$$name: changes nothing"; exit 1; fi; \
	  if ( $(call layout_stage,flow/eco2.tcl,,$(ECO2_CASES)/$$name/route.log,$(ECO2_ENVIRONMENT) \
	         FLOW_RESULTS=$(abspath $(ECO2_CASES))/$$name FLOW_REPORTS=$(abspath $(ECO2_CASES))/$$name \
	         ECO_BASE_DEF=$$(realpath $$base) ECO_EDITS=$$(realpath $$edits)) ) > /dev/null 2>&1; then \
	    echo "$$name: the routing stage passed a bad input"; exit 1; fi; \
	  grep -h 'eco2:' $(ECO2_CASES)/$$name/route.log | sed 's/^.*eco2:/FAIL: eco2:/' > $(ECO2_CASES)/$$name.log; \
	  $(call judge_case,$$name,$(ECO2_CASES)/$$name.log); \
	  rm -f $(ECO2_CASES)/$$name.def; \
	done
	@mkdir -p $(ECO2_CASES)/eco2_routed_as_built
	@ln -sf $(abspath $(ECO2_RESULTS))/12_eco2_routes.def $(abspath $(ECO2_RESULTS))/12_eco2_nets.txt $(ECO2_CASES)/eco2_routed_as_built
	@if ! ( $(call eco2_recheck,$(ECO2_CASES)/eco2_routed_as_built,$(ECO2_CASES)/eco2_routed_as_built/route.log) ) > /dev/null 2>&1; then \
	  echo "eco2_routed_as_built: the routing stage's checks failed on its own routes"; \
	  grep -h 'eco2:' $(ECO2_CASES)/eco2_routed_as_built/route.log; exit 1; fi
	@echo "eco2_routed_as_built: the routing stage's checks pass on its own routes"
	@for fault in $(ECO2_BAD_ROUTED); do \
	  name=$$(basename $$fault .sed); \
	  mkdir -p $(ECO2_CASES)/$$name; \
	  sed -E -f $$fault $(ECO2_RESULTS)/12_eco2_routes.def > $(ECO2_CASES)/$$name/12_eco2_routes.def; \
	  if cmp -s $(ECO2_RESULTS)/12_eco2_routes.def $(ECO2_CASES)/$$name/12_eco2_routes.def; then echo "$$name: changes nothing"; exit 1; fi; \
	  cp $(ECO2_RESULTS)/12_eco2_nets.txt $(ECO2_CASES)/$$name; \
	  if ( $(call eco2_recheck,$(ECO2_CASES)/$$name,$(ECO2_CASES)/$$name/route.log) ) > /dev/null 2>&1; then \
	    echo "$$name: the routing stage's checks passed a bad layout"; exit 1; fi; \
	  grep -h 'eco2:' $(ECO2_CASES)/$$name/route.log | sed -e 's/^.*eco2:/eco2:/' -e '/^eco2: every pin/!s/^/FAIL: /' > $(ECO2_CASES)/$$name.log; \
	  $(call judge_case,$$name,$(ECO2_CASES)/$$name.log); \
	  rm -f $(ECO2_CASES)/$$name/12_eco2_routes.def; \
	done
	@for fault in $(ECO2_BAD_SPLICE); do \
	  name=$$(basename $$fault .sed); \
	  mkdir -p $(ECO2_CASES)/$$name; \
	  sed -E -f $$fault $(ECO2_RESULTS)/12_eco2.def > $(ECO2_CASES)/$$name/12_eco2.def; \
	  if cmp -s $(ECO2_RESULTS)/12_eco2.def $(ECO2_CASES)/$$name/12_eco2.def; then echo "$$name: changes nothing"; exit 1; fi; \
	  if ( $(call layout_stage,flow/eco2_save.tcl,,$(ECO2_CASES)/$$name/save.log,$(ECO2_ENVIRONMENT) \
	         FLOW_RESULTS=$(abspath $(ECO2_CASES))/$$name FLOW_REPORTS=$(abspath $(ECO2_CASES))/$$name) ) > /dev/null 2>&1; then \
	    echo "$$name: the save stage passed a bad layout"; exit 1; fi; \
	  grep -hE '^.+eco2:' $(ECO2_CASES)/$$name/save.log | sed 's/^.*eco2:/FAIL: eco2:/' > $(ECO2_CASES)/$$name.log; \
	  $(call judge_case,$$name,$(ECO2_CASES)/$$name.log); \
	  rm -f $(ECO2_CASES)/$$name/12_eco2.def; \
	done
	@for fault in $(ECO2_BAD_MASKS); do \
	  name=$$(basename $$fault .txt); \
	  if $(call eco2_masks,$(ECO2_RESULTS)/pdr_slice.gds,,$(abspath $$fault)) > $(ECO2_CASES)/$$name.log 2>&1; then \
	    echo "$$name: the comparison passed a bad GDS"; exit 1; fi; \
	  $(call judge_case,$$name,$(ECO2_CASES)/$$name.log); \
	done
	@head -c 1000000 $(ECO2_RESULTS)/pdr_slice.gds > $(ECO2_CASES)/truncated.gds
	@if $(call eco2_masks,$(ECO2_CASES)/truncated.gds,,) > $(ECO2_CASES)/eco2_masks_truncated.log 2>&1; then \
	  echo "eco2_masks_truncated: the comparison passed a truncated GDS"; exit 1; fi
	@grep -q '^FAIL: cannot read' $(ECO2_CASES)/eco2_masks_truncated.log \
	  && echo "eco2_masks_truncated: failed as it should" \
	  || { echo "eco2_masks_truncated: failed, but without 'cannot read'"; exit 1; }
	@rm -f $(ECO2_CASES)/truncated.gds
