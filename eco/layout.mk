# ==============================================================================
# layout.mk  Layout stages of the release 1.2 ECO
# ==============================================================================

ECO1         := $(BUILD)/eco1
ECO1_RESULTS := $(ECO1)/results
ECO1_REPORTS := $(ECO1)/reports
ECO1_LOGS    := $(ECO1)/logs
ECO1_STAMPS  := $(ECO1)/stamps
ECO1_START   := $(FLOW)/results/9_eco.odb
# The edit file comes from the netlist comparison. tests/cases/eco1_edits.txt
# holds a small one for trying the stages (make eco1 ECO1_EDITS=...).
ECO1_EDITS   ?= $(ECO1)/edits.eco

ECO1_SCRIPTS := $(FLOW_SCRIPTS) flow/summary.tcl constraints/func.sdc constraints/shift.sdc

# Each stage writes into the ECO's own folders and names its start database
# and edit file
ECO1_ENVIRONMENT := FLOW_RESULTS=$(abspath $(ECO1_RESULTS)) FLOW_REPORTS=$(abspath $(ECO1_REPORTS)) \
  ECO_START=$(abspath $(ECO1_START)) ECO_EDITS=$(abspath $(ECO1_EDITS))

.PHONY: eco1 eco1-place eco1-route eco1-gds eco1-scan-shift

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# As the Makefile's stamps: a hash of the inputs, rewritten only when it moves
define eco1_stamp
$(ECO1_STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call eco1_stamp,place,$(ECO1_START) $(ECO1_EDITS) $(ECO1_SCRIPTS) flow/eco1_place.tcl))
$(eval $(call eco1_stamp,route,$(ECO1_RESULTS)/10_eco1_place.odb $(ECO1_RESULTS)/10_eco1_nets.txt $(ECO1_RESULTS)/10_eco1_start.txt $(ECO1_RESULTS)/10_eco1_cells.txt $(ECO1_SCRIPTS) flow/eco1_route.tcl))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# $(call eco1_timed,script,end checks,log): a layout stage with its wall time
# added to its log
eco1_timed = start=$$(date +%s); \
  $(call layout_stage,$(1),$(2),$(3),$(ECO1_ENVIRONMENT)); \
  echo "stage time: $$(( $$(date +%s) - start )) s" | tee -a $(3)

eco1: $(ECO1_RESULTS)/pdr_slice.gds

eco1-place: $(ECO1_RESULTS)/10_eco1_place.odb
eco1-route: $(ECO1_RESULTS)/11_eco1.odb

$(ECO1_RESULTS)/10_eco1_place.odb: $(ECO1_STAMPS)/place
	@mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	@$(call eco1_timed,flow/eco1_place.tcl,placement power_grid clocked,$(ECO1_LOGS)/10_eco1_place.log)
	@cat $(ECO1_REPORTS)/10_eco1_place.txt

$(ECO1_RESULTS)/10_eco1_place.def $(ECO1_RESULTS)/10_eco1_nets.txt $(ECO1_RESULTS)/10_eco1_start.txt $(ECO1_RESULTS)/10_eco1_cells.txt: $(ECO1_RESULTS)/10_eco1_place.odb

$(ECO1_RESULTS)/11_eco1.odb: $(ECO1_STAMPS)/route
	@$(call eco1_timed,flow/eco1_route.tcl,placement power_grid clocked routed route_violations,$(ECO1_LOGS)/11_eco1.log)
	@cat $(ECO1_REPORTS)/11_eco1_slack.txt $(ECO1_REPORTS)/11_eco1_new_paths.txt
	@head -5 $(ECO1_REPORTS)/11_eco1_changes.txt

$(ECO1_RESULTS)/11_eco1.def $(ECO1_RESULTS)/11_eco1.v $(ECO1_RESULTS)/11_eco1.spef: $(ECO1_RESULTS)/11_eco1.odb

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

eco1-gds: $(ECO1_RESULTS)/pdr_slice.gds

$(ECO1_RESULTS)/pdr_slice.gds: $(ECO1_RESULTS)/11_eco1.def $(ECO1_RESULTS)/11_eco1.odb flow/gds.py
	GDS_DEF=$(abspath $<) GDS_OUT=$(abspath $@) klayout -zz -r flow/gds.py > $(ECO1_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO1_LOGS)/gds.log; exit 1; }
	@grep '^gds:' $(ECO1_LOGS)/gds.log

# ------------------------------------------------------------------------------
# Scan shift on the ECO netlist
# ------------------------------------------------------------------------------

eco1-scan-shift: $(ECO1_RESULTS)/11_eco1.v $(ECO1_RESULTS)/11_eco1.def
	$(MAKE) --no-print-directory scan-shift CHECK_STAGE=11_eco1 \
	  CHECK_NETLIST=$(ECO1_RESULTS)/11_eco1.v CHECK_LAYOUT=$(ECO1_RESULTS)/11_eco1.def
