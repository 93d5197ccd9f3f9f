# ==============================================================================
# eco.mk  Patched copy, synthesis and netlist patch of release 1.2
# ==============================================================================

# Release 1.1 stays as committed. Its RTL, model, testbench and design
# description are copied under build/eco1/src and patched there, and the
# layout ECO starts from release 1.1's final database.

ECO        := $(BUILD)/eco1
ECO_SRC    := $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_BASE   := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.f tb/*.v)) design.json
ECO_DESIGN := $(ECO_SRC)/design.json

.PHONY: eco1-source eco1-synth eco1-netlist eco1-patch-check

eco1-source: $(ECO_DESIGN)

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

$(eval $(call content_stamp,eco1_source,$(ECO_BASE) $(ECO_PATCHES) eco/design.py,eco1_source))

# Each patch must apply exactly, with no offset or fuzz, to the frozen files
$(ECO_DESIGN): $(STAMPS)/eco1_source
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb design.json $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 -F0 --no-backup-if-mismatch < $$patch > $(ECO_SRC)/patch.log 2>&1 \
	    || { cat $(ECO_SRC)/patch.log; rm -f $@; exit 1; }; \
	  if grep -qiE 'offset|fuzz' $(ECO_SRC)/patch.log; then cat $(ECO_SRC)/patch.log; rm -f $@; exit 1; fi; \
	done
	python3 eco/design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.new && mv $@.new $@

eco1-patch-check: $(ECO_DESIGN)
	@echo "eco: $(words $(ECO_PATCHES)) patches apply to the frozen sources"

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------

eco1-synth: $(ECO)/synth/pdr_slice.v

$(ECO)/synth/pdr_slice.v: $(ECO_DESIGN) tools/synth.tcl constraints/func.sdc
	$(call synthesize,$(ECO)/synth,$(LANES),$(abspath constraints/func.sdc),$(abspath $(ECO_RTL)))

# ------------------------------------------------------------------------------
# Netlist patch
# ------------------------------------------------------------------------------

# Edits that turn release 1.1's final netlist into one equal to the patched
# synthesis, checked by simulation before they are written out. The scan ports
# are rewired by the layout, so they are left out of the comparison.
eco1-netlist: $(ECO)/edits.eco

$(ECO)/edits.eco: $(RESULTS)/9_eco.v $(ECO)/synth/pdr_slice.v scripts/eco_patch.py
	@mkdir -p $(ECO)/patch
	python3 scripts/eco_patch.py --inserted 'scan_out*' --old $(RESULTS)/9_eco.v --new $(ECO)/synth/pdr_slice.v \
	  --edits $(ECO)/patch/edits.eco --report $(ECO)/patch/report.txt --out-netlist $(ECO)/patch/patched.v \
	  > $(ECO)/patch/patch.log 2>&1 || { tail -20 $(ECO)/patch/patch.log; exit 1; }
	@grep -E '^(Changed endpoints|New registers|Cells added|Cells removed|Nets reused|PASS)' $(ECO)/patch/report.txt $(ECO)/patch/patch.log
	cp $(ECO)/patch/edits.eco $@

# ------------------------------------------------------------------------------
# Own checks of the ECO'd layout
# ------------------------------------------------------------------------------

ECO_STAGE   := 11_eco1
ECO_RESULTS := $(ECO)/results
ECO_SIGNOFF := signoff/pdr_slice_eco1.toml
ECO_BENCH   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))' 2>/dev/null)

# Release 1.1's checks, pointed at the patched sources, the ECO's netlist and
# layout and its sign-off configuration. The new gate makes 61. RTL and
# RESULTS keep their values, which the synthesis and the layout of release
# 1.1 read.
ECO_CHECK_SETTINGS = CHECK_STAGE=$(ECO_STAGE) CHECK_NETLIST=$(ECO_RESULTS)/$(ECO_STAGE).v \
  CHECK_LAYOUT=$(ECO_RESULTS)/$(ECO_STAGE).def CHECKS=$(ECO)/checks \
  PLACED_DEF=$(ECO_RESULTS)/$(ECO_STAGE).def CHECK_RTL="$(ECO_RTL)" BENCH_FILES="$(ECO_BENCH)" \
  GATE_COUNT=$$((4 + $(LANES) + 25 + 23 + 1)) GATE_CASES="$(sort $(wildcard tests/cases/eco1_gates_*.sed))" \
  GATE_NETLISTS="synth:$(ECO)/synth/pdr_slice.v $(ECO_STAGE):$(ECO_RESULTS)/$(ECO_STAGE).v" \
  SIGNOFF=$(ECO_SIGNOFF)

.PHONY: eco1-own-checks eco1-gate-check-bad eco1-bad

# The ECO's own checks on their faulty inputs
eco1-bad: eco1-nets-bad eco1-lef-compare-bad eco1-gate-check-bad

eco1-own-checks: $(ECO_DESIGN)
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_SETTINGS) \
	  CHECK_SPEF_SS=$(CHECK_SPEF_SS) CHECK_SPEF_FF=$(CHECK_SPEF_FF)

eco1-gate-check-bad: $(ECO_DESIGN)
	$(MAKE) --no-print-directory gate-check-bad $(ECO_CHECK_SETTINGS)

# ------------------------------------------------------------------------------
# Net changes against release 1.1
# ------------------------------------------------------------------------------

# No release 1.1 net may gain more than one new flop or clock-gate input, and
# the fan-in of the accumulate loop's registers and of the lanes stays as it was
ECO_PROTECTED := 'u_accum\.acc_q.*' 'u_raster\.g_lane\[\d+\]\.u_lane\..*'
ECO_NET_CASES  = $(sort $(wildcard tests/cases/eco1_nets_*.sed))

eco_nets = python3 scripts/eco_nets.py $(RESULTS)/9_eco.v $(1) --liberty $(EQUIV_LIBERTY) --protect $(ECO_PROTECTED)

.PHONY: eco1-nets eco1-nets-bad

eco1-nets: $(RESULTS)/9_eco.v $(ECO_RESULTS)/$(ECO_STAGE).v
	@mkdir -p $(ECO)/checks
	@$(call eco_nets,$(ECO_RESULTS)/$(ECO_STAGE).v) > $(ECO)/checks/nets.log 2>&1; \
	status=$$?; \
	$(call report,$(ECO)/checks/nets.log,eco nets) || status=1; \
	exit $$status

eco1-nets-bad: $(RESULTS)/9_eco.v $(ECO_RESULTS)/$(ECO_STAGE).v
	@mkdir -p $(ECO)/checks/cases
	@for fault in $(ECO_NET_CASES); do \
	  name=$$(basename $$fault .sed); \
	  sed -E -f $$fault $(ECO_RESULTS)/$(ECO_STAGE).v > $(ECO)/checks/cases/$$name.v; \
	  if cmp -s $(ECO_RESULTS)/$(ECO_STAGE).v $(ECO)/checks/cases/$$name.v; then echo "$$name: changes nothing"; exit 1; fi; \
	  if $(call eco_nets,$(ECO)/checks/cases/$$name.v) > $(ECO)/checks/cases/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad netlist"; exit 1; \
	  fi; \
	  $(call judge_case,$$name,$(ECO)/checks/cases/$$name.log); \
	done

# ------------------------------------------------------------------------------
# Hand-off views of the ECO'd layout
# ------------------------------------------------------------------------------

# The view script reads <results>/9_eco.odb, so the ECO's final database is
# linked under that name in a folder of its own
ECO_VIEWS      := $(ECO)/views
ECO_VIEW_INPUT := $(ECO)/view_input
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/pdr_slice,.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)
ECO_COMPARISON := $(ECO)/view_checks/liberty

eco_views_stage = $(call layout_stage,flow/views.tcl,$(1),$(ECO)/logs/views_$(2).log,FLOW_RESULTS=$(abspath $(ECO_VIEW_INPUT)) \
  FLOW_REPORTS=$(abspath $(ECO)/reports) FLOW_VIEWS=$(abspath $(ECO_VIEWS)) $(3))

.PHONY: eco1-views eco1-check-views eco1-pictures

eco1-views: $(ECO_VIEWS)/manifest.txt

$(ECO_VIEWS)/manifest.txt: $(ECO_VIEW_FILES) scripts/manifest.sh FORCE
	sh scripts/manifest.sh $(ECO_VIEWS) $(notdir $(ECO_VIEW_FILES)) > $@
	@cat $@

$(ECO_VIEW_INPUT)/9_eco.odb: $(ECO_RESULTS)/$(ECO_STAGE).odb
	@mkdir -p $(@D) $(ECO)/reports
	ln -sfn $(abspath $<) $@

$(ECO_VIEWS)/pdr_slice.gds: $(ECO_RESULTS)/pdr_slice.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/pdr_slice_slow.lib $(ECO_VIEWS)/pdr_slice_slow.spef $(ECO_VIEWS)/pdr_slice.lef $(ECO_VIEWS)/pdr_slice.v &: $(ECO_VIEW_INPUT)/9_eco.odb $(VIEW_MODEL_SDC) flow/views.tcl
	@mkdir -p $(ECO_VIEWS)
	$(call eco_views_stage,setup hold limits,slow,FLOW_CORNER=slow FLOW_SDC=$(abspath $(VIEW_MODEL_SDC)))

$(ECO_VIEWS)/pdr_slice_fast.lib $(ECO_VIEWS)/pdr_slice_fast.spef &: $(ECO_VIEW_INPUT)/9_eco.odb $(VIEW_MODEL_SDC) flow/views.tcl
	@mkdir -p $(ECO_VIEWS)
	$(call eco_views_stage,setup hold limits,fast,FLOW_CORNER=fast FLOW_SDC=$(abspath $(VIEW_MODEL_SDC)))

$(ECO_VIEWS)/pdr_slice_%.sdc: $(ECO_VIEW_INPUT)/9_eco.odb $(ECO_VIEWS)/pdr_slice_slow.spef constraints/%.sdc flow/views.tcl
	$(call eco_views_stage,,$*,FLOW_MODE=$* FLOW_SDC=$(abspath constraints/$*.sdc))

# The same checks as release 1.1's views, and the abstract's pins and outline
# equal to release 1.1's
ECO_COMPARISON_INPUTS := $(ECO_COMPARISON)/block_SS.txt $(ECO_COMPARISON)/block_FF.txt \
  $(ECO_VIEWS)/pdr_slice_slow.lib $(ECO_VIEWS)/pdr_slice_fast.lib

# $(call eco_comparison_inputs,side,corner,folder)
eco_comparison_inputs = CHECK_SETTINGS=flow/settings.tcl CHECK_SIDE=$(1) CHECK_CORNER=$(2) \
  CHECK_NETLIST=$(abspath $(ECO_VIEWS)/pdr_slice.v) CHECK_SDC=$(abspath constraints/func.sdc) CHECK_FOLDER=$(abspath $(3))

# Every check runs even when one before it failed
eco1-check-views: $(ECO_VIEWS)/pdr_slice.lef $(ECO_COMPARISON_INPUTS) $(FLOW)/views/pdr_slice.lef
	@failed=0; \
	mkdir -p $(ECO)/view_checks; \
	$(call lef_check,$(ECO_VIEWS)/pdr_slice.lef) > $(ECO)/view_checks/lef.log 2>&1 || failed=1; \
	$(call report,$(ECO)/view_checks/lef.log,lef check) || failed=1; \
	for corner in SS FF; do \
	  view=$$([ $$corner = SS ] && echo slow || echo fast); \
	  $(call layout_script,scripts/liberty_compare.tcl,$(call eco_comparison_inputs,model,$$corner,$(ECO_COMPARISON)) \
	    CHECK_LIBERTY=$(abspath $(ECO_VIEWS))/pdr_slice_$$view.lib) > $(ECO_COMPARISON)/model_$$corner.log 2>&1 || failed=1; \
	  $(call report,$(ECO_COMPARISON)/model_$$corner.log,liberty comparison at) || failed=1; \
	done; \
	python3 scripts/lef_compare.py $(FLOW)/views/pdr_slice.lef $(ECO_VIEWS)/pdr_slice.lef > $(ECO)/view_checks/abstract.log 2>&1 || failed=1; \
	$(call report,$(ECO)/view_checks/abstract.log,abstract comparison) || failed=1; \
	exit $$failed

# Each case moves the ECO's abstract away from release 1.1's, and the
# comparison must fail
ECO_LEF_CASES = $(sort $(wildcard tests/cases/eco1_lef_*.sed))

.PHONY: eco1-lef-compare-bad

eco1-lef-compare-bad: $(ECO_VIEWS)/pdr_slice.lef $(FLOW)/views/pdr_slice.lef
	@mkdir -p $(ECO)/view_checks/cases
	@for fault in $(ECO_LEF_CASES); do \
	  name=$$(basename $$fault .sed); \
	  sed -E -f $$fault $(ECO_VIEWS)/pdr_slice.lef > $(ECO)/view_checks/cases/$$name.lef; \
	  if cmp -s $(ECO_VIEWS)/pdr_slice.lef $(ECO)/view_checks/cases/$$name.lef; then echo "$$name: changes nothing"; exit 1; fi; \
	  if python3 scripts/lef_compare.py $(FLOW)/views/pdr_slice.lef $(ECO)/view_checks/cases/$$name.lef \
	       > $(ECO)/view_checks/cases/$$name.log 2>&1; then echo "$$name: the comparison passed a bad abstract"; exit 1; fi; \
	  $(call judge_case,$$name,$(ECO)/view_checks/cases/$$name.log); \
	done

$(ECO_COMPARISON)/block_%.txt: $(ECO_VIEWS)/pdr_slice.v $(ECO_VIEWS)/pdr_slice_slow.spef $(ECO_VIEWS)/pdr_slice_fast.spef constraints/func.sdc scripts/liberty_compare.tcl
	@mkdir -p $(@D)
	@echo "block timing at $*"
	@view=$$([ $* = SS ] && echo slow || echo fast); \
	$(call layout_script,scripts/liberty_compare.tcl,CHECK_SETTINGS=flow/settings.tcl CHECK_SIDE=block CHECK_CORNER=$* \
	  CHECK_NETLIST=$(abspath $(ECO_VIEWS)/pdr_slice.v) CHECK_SDC=$(abspath constraints/func.sdc) CHECK_FOLDER=$(abspath $(@D)) \
	  CHECK_SPEF=$(abspath $(ECO_VIEWS))/pdr_slice_$$view.spef) > $(@D)/block_$*.log 2>&1 \
	  || { grep '^FAIL' $(@D)/block_$*.log || tail -20 $(@D)/block_$*.log; rm -f $@; exit 1; }

eco1-pictures: $(ECO)/reports/routed.png $(ECO)/reports/eco1_cells.png

# The ECO's new cells in red over the routed block's start cells
$(ECO)/reports/eco1_cells.png: $(ECO_RESULTS)/$(ECO_STAGE).def $(ECO_RESULTS)/10_eco1_start.txt flow/eco1_picture.py
	@mkdir -p $(@D)
	PICTURE_IN=$(abspath $<) PICTURE_START=$(abspath $(ECO_RESULTS)/10_eco1_start.txt) PICTURE_OUT=$(abspath $@) \
	  python3 flow/eco1_picture.py

$(ECO)/reports/routed.png: $(ECO_RESULTS)/pdr_slice.gds flow/picture.py
	@mkdir -p $(@D) $(ECO)/logs
	PICTURE_IN=$(abspath $<) PICTURE_OUT=$(abspath $@) klayout -zz -r flow/picture.py > $(ECO)/logs/routed_picture.log 2>&1

# ------------------------------------------------------------------------------
# Equivalence of the patched netlist with the patched RTL
# ------------------------------------------------------------------------------

.PHONY: eco1-equivalence

eco1-equivalence: $(ECO)/edits.eco
	$(call prove_equivalence,$(ECO)/equivalence,$(ECO)/patch/patched.v,$(LANES),$(abspath $(ECO_RTL)),$(ECO)/synth/stages)
