# ==============================================================================
# checks.mk  Scan, reset, clock, gate and target checks of the slice
# ==============================================================================

include tools/checks.mk

.PHONY: own-checks own-checks-bad scan-shift scan-shift-bad reset-sim reset-sim-bad \
        clock-check clock-check-bad targets-check targets-check-bad

# The newest layout stage that has both a netlist and a DEF, unless one is named
# (make scan-shift CHECK_STAGE=6_placed)
ifndef CHECK_STAGE
CHECK_STAGE := $(shell for netlist in $$(ls $(RESULTS)/*.v 2>/dev/null | sort -V); do \
                 [ -f $${netlist%.v}.def ] && basename $${netlist%.v}; done | tail -1)
endif

# Make options that a check's own make passes on, such as -o for layout files
# that must not be rebuilt (make's -o does not reach a sub-make by itself)
KEEP_OLD ?=

# The sources that the simulations read, apart from the ones that synthesis
# reads, so that a check of a patched copy leaves the build alone
CHECK_RTL ?= $(RTL)

# Plusargs of the reset simulation; a design whose core reset synchronizer has
# three flops passes +core_reset_stages=3
RESET_SIM_ARGS ?=

CHECK_NETLIST ?= $(RESULTS)/$(CHECK_STAGE).v
CHECK_LAYOUT  ?= $(RESULTS)/$(CHECK_STAGE).def
CHECK_SDC     ?= constraints/func.sdc

# Extracted parasitics of the stage at each corner. make signoff passes those
# of the sign-off run, so that the checks read the wires that it judged.
# Without them the timing checks estimate wires from placement and say so.
CHECK_SPEF_SS ?=
CHECK_SPEF_FF ?=

CHECKS       := $(BUILD)/checks
CHECK_DIR     = $(CHECKS)/$(CHECK_STAGE)
CASE_DIR      = $(CHECK_DIR)/cases
CELL_MODELS  := $(CHECKS)/models/cells.v
MACRO_MODELS := $(sort $(wildcard macros/*.v))
CELL_FILES    = $(abspath scripts/check_cells.sv $(CELL_MODELS) $(MACRO_MODELS))

# $(call report,log,verdict): the check's own lines, and false when it stopped
# before printing its verdict
report = grep -E '^(PASS|FAIL|INFO|      )' $(1); \
  if grep -q '^$(2)' $(1); then grep '^$(2)' $(1); else echo "$(2): stopped early"; tail -20 $(1); false; fi

# Each case holds one fault and names, on an 'expect:' line, text that the
# failure it causes must print
expected_failure = $$(sed -n 's/^\# expect: //p' $(1))

# $(call judge_case,name,log): the case must have failed with its expected text
judge_case = expect="$(call expected_failure,$$fault)"; \
  if ! grep '^\(FAIL\|      \)' $(2) | grep -qF "$$expect"; then echo "$(1): failed, but without '$$expect'"; exit 1; fi; \
  echo "$(1): failed as it should"; grep '^\(FAIL\|      \)' $(2) | grep -F -m3 "$$expect" | sed 's/^/    /'

# ------------------------------------------------------------------------------
# All checks
# ------------------------------------------------------------------------------

# Every check runs even after one fails, so that one pass shows them all
own-checks:
	@echo "own checks on $(CHECK_STAGE)"; \
	failed=""; \
	for check in check-floorplan scan-shift reset-sim clock-check targets-check gate-check power-windows hold-cells; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(KEEP_OLD) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

own-checks-bad: check-floorplan-bad scan-shift-bad reset-sim-bad clock-check-bad targets-check-bad gate-check-bad power-windows-bad hold-cells-bad

$(CELL_MODELS): tools/checks.mk
	$(call cell_models,$@)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_CASES := $(sort $(wildcard tests/cases/scan_*.sed))

$(CHECK_DIR)/scan/chains.txt: $(CHECK_LAYOUT) scripts/scan_chains.tcl
	@mkdir -p $(@D)
	@$(call layout_script,scripts/scan_chains.tcl,CHECK_DEF=$(CHECK_LAYOUT) CHECK_SETTINGS=flow/settings.tcl CHECK_CHAINS=$@) \
	  > $(@D)/chains.log 2>&1 || { grep '^FAIL' $(@D)/chains.log || tail -20 $(@D)/chains.log; rm -f $@; exit 1; }

scan-shift: $(CHECK_NETLIST) $(CHECK_DIR)/scan/chains.txt $(CELL_MODELS)
	@echo "scan shift on $(CHECK_STAGE)"
	@printf '%s\n' $(CELL_FILES) $(abspath $(CHECK_NETLIST) scripts/scan_shift_tb.sv) \
	  "-f $(abspath $(CHECK_DIR)/scan/chains.f)" > $(CHECK_DIR)/scan/files.f
	@$(call check_simulation,$(CHECK_DIR)/scan/files.f,scan_shift_tb) > $(CHECK_DIR)/scan/shift.log 2>&1; \
	status=$$?; \
	$(call report,$(CHECK_DIR)/scan/shift.log,scan shift) || status=1; \
	exit $$status

scan-shift-bad: $(CHECK_NETLIST) $(CHECK_DIR)/scan/chains.txt $(CELL_MODELS)
	@mkdir -p $(CASE_DIR)
	@for fault in $(SCAN_CASES); do \
	  name=$$(basename $$fault .sed); \
	  sed -E -f $$fault $(CHECK_NETLIST) > $(CASE_DIR)/$$name.v; \
	  if cmp -s $(CHECK_NETLIST) $(CASE_DIR)/$$name.v; then echo "$$name: changes nothing in $(CHECK_STAGE).v"; exit 1; fi; \
	  printf '%s\n' $(CELL_FILES) $(abspath $(CASE_DIR))/$$name.v $(abspath scripts/scan_shift_tb.sv) \
	    "-f $(abspath $(CHECK_DIR)/scan/chains.f)" > $(CASE_DIR)/$$name.f; \
	  if $(call check_simulation,$(CASE_DIR)/$$name.f,scan_shift_tb) > $(CASE_DIR)/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad netlist"; exit 1; \
	  fi; \
	  $(call judge_case,$$name,$(CASE_DIR)/$$name.log); \
	done

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

RESET_CASES := $(sort $(wildcard tests/cases/reset_*.sed))

reset-sim: $(CHECK_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/reset $(CHECK_DIR)/reset
	@printf '%s\n' $(abspath scripts/check_cells.sv $(MACRO_MODELS) $(CHECK_RTL) scripts/reset_sim_tb.sv) $(RESET_SIM_ARGS) > $(CHECKS)/reset/rtl.f
	@printf '%s\n' $(CELL_FILES) $(abspath $(CHECK_NETLIST) scripts/reset_sim_tb.sv) $(RESET_SIM_ARGS) > $(CHECK_DIR)/reset/netlist.f
	@status=0; \
	echo "reset sim on the RTL"; \
	$(call check_simulation,$(CHECKS)/reset/rtl.f,reset_sim_tb) > $(CHECKS)/reset/rtl.log 2>&1 || status=1; \
	$(call report,$(CHECKS)/reset/rtl.log,reset sim) || status=1; \
	echo "reset sim on $(CHECK_STAGE)"; \
	$(call check_simulation,$(CHECK_DIR)/reset/netlist.f,reset_sim_tb) > $(CHECK_DIR)/reset/netlist.log 2>&1 || status=1; \
	$(call report,$(CHECK_DIR)/reset/netlist.log,reset sim) || status=1; \
	exit $$status

# A case is applied to every RTL file, and must change at least one
reset-sim-bad:
	@for fault in $(RESET_CASES); do \
	  name=$$(basename $$fault .sed); \
	  folder=$(CHECKS)/reset/cases/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  changed=0; files=""; \
	  for source in $(CHECK_RTL); do \
	    sed -E -f $$fault $$source > $$folder/$$(basename $$source); \
	    if cmp -s $$source $$folder/$$(basename $$source); then files="$$files $(CURDIR)/$$source"; \
	    else files="$$files $(CURDIR)/$$folder/$$(basename $$source)"; changed=1; fi; \
	  done; \
	  if [ $$changed -eq 0 ]; then echo "$$name: changes nothing in the RTL"; exit 1; fi; \
	  printf '%s\n' $(abspath scripts/check_cells.sv $(MACRO_MODELS)) $$files $(abspath scripts/reset_sim_tb.sv) $(RESET_SIM_ARGS) > $$folder.f; \
	  if $(call check_simulation,$$folder.f,reset_sim_tb) > $$folder.log 2>&1; then \
	    echo "$$name: the check passed a bad design"; exit 1; \
	  fi; \
	  $(call judge_case,$$name,$$folder.log); \
	done

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

CLOCK_CASES := $(sort $(wildcard tests/cases/clock_*.sed))

# $(call timing_inputs,layout,constraints,corner,parasitics,report)
timing_inputs = CHECK_SETTINGS=flow/settings.tcl CHECK_DEF=$(1) CHECK_SDC=$(2) CHECK_CORNER=$(3) \
  CHECK_SPEF=$(4) CHECK_REPORT=$(5)

clock-check: $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_DIR)/clock
	@status=0; \
	for corner in SS FF; do \
	  parasitics=$$([ $$corner = SS ] && echo "$(CHECK_SPEF_SS)" || echo "$(CHECK_SPEF_FF)"); \
	  $(call layout_script,scripts/clock_check.tcl,$(call timing_inputs,$(CHECK_LAYOUT),$(CHECK_SDC),$$corner,$$parasitics,$(CHECK_DIR)/clock/$$corner.txt)) \
	    > $(CHECK_DIR)/clock/$$corner.log 2>&1 || status=1; \
	  $(call report,$(CHECK_DIR)/clock/$$corner.log,clock check) || status=1; \
	done; \
	exit $$status

clock-check-bad: $(CHECK_LAYOUT)
	@mkdir -p $(CASE_DIR)
	@for fault in $(CLOCK_CASES); do \
	  name=$$(basename $$fault .sed); \
	  sed -E -f $$fault $(CHECK_LAYOUT) > $(CASE_DIR)/$$name.def; \
	  if cmp -s $(CHECK_LAYOUT) $(CASE_DIR)/$$name.def; then echo "$$name: changes nothing in $(CHECK_STAGE).def"; exit 1; fi; \
	  if $(call layout_script,scripts/clock_check.tcl,$(call timing_inputs,$(CASE_DIR)/$$name.def,$(CHECK_SDC),SS,$(CHECK_SPEF_SS),$(CASE_DIR)/$$name.txt)) \
	       > $(CASE_DIR)/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad layout"; exit 1; \
	  fi; \
	  $(call judge_case,$$name,$(CASE_DIR)/$$name.log); \
	done

# ------------------------------------------------------------------------------
# SLVT share, accum_loop, port slacks and skews
# ------------------------------------------------------------------------------

TARGET_CASES ?= $(sort $(wildcard tests/cases/targets_*.sed))

# A configuration with targets of its own names them in a file, and the shift
# mode's constraints when its targets judge that mode too
CHECK_TARGETS   ?=
CHECK_SHIFT_SDC ?=

TARGET_SESSIONS = func:SS func:FF $(if $(CHECK_SHIFT_SDC),shift:SS shift:FF)

# $(call corner_parasitics,corner)
corner_parasitics = $$([ $(1) = SS ] && echo "$(CHECK_SPEF_SS)" || echo "$(CHECK_SPEF_FF)")

# $(call targets_inputs,layout,constraints,mode,corner,report)
targets_inputs = $(call timing_inputs,$(1),$(2),$(4),$(call corner_parasitics,$(4)),$(5)) \
  CHECK_MODE=$(3) CHECK_TARGETS=$(if $(CHECK_TARGETS),$(abspath $(CHECK_TARGETS)))

# Setup is judged at SS and hold at FF, each mode and corner in a session of its own
targets-check: $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_DIR)/targets
	@status=0; \
	for session in $(TARGET_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  if [ $$mode = func ]; then constraints=$(CHECK_SDC); name=$$corner; \
	  else constraints=$(CHECK_SHIFT_SDC); name=$${mode}_$$corner; fi; \
	  $(call layout_script,scripts/targets_check.tcl,$(call targets_inputs,$(CHECK_LAYOUT),$$constraints,$$mode,$$corner,$(CHECK_DIR)/targets/$$name.txt)) \
	    > $(CHECK_DIR)/targets/$$name.log 2>&1 || status=1; \
	  $(call report,$(CHECK_DIR)/targets/$$name.log,targets check) || status=1; \
	done; \
	exit $$status

# A case named targets_sdc_* or grade_targets_sdc_* breaks the constraints, any
# other the layout. A case runs at SS unless a 'corner:' line names FF.
targets-check-bad: $(CHECK_LAYOUT)
	@mkdir -p $(CASE_DIR)
	@for fault in $(TARGET_CASES); do \
	  name=$$(basename $$fault .sed); \
	  corner=$$(sed -n 's/^# corner: //p' $$fault); corner=$${corner:-SS}; \
	  layout=$(CHECK_LAYOUT); constraints=$(CHECK_SDC); \
	  case $$name in \
	    *targets_sdc_*) source=$(CHECK_SDC);    constraints=$(CASE_DIR)/$$name.sdc; broken=$$constraints ;; \
	    *)              source=$(CHECK_LAYOUT); layout=$(CASE_DIR)/$$name.def;      broken=$$layout ;; \
	  esac; \
	  sed -E -f $$fault $$source > $$broken; \
	  if cmp -s $$source $$broken; then echo "$$name: changes nothing in $$source"; exit 1; fi; \
	  if $(call layout_script,scripts/targets_check.tcl,$(call targets_inputs,$$layout,$$constraints,func,$$corner,$(CASE_DIR)/$$name.txt)) \
	       > $(CASE_DIR)/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad input at $$corner"; exit 1; \
	  fi; \
	  $(call judge_case,$$name,$(CASE_DIR)/$$name.log); \
	done

include scripts/clock_gates.mk
include scripts/power.mk

# ------------------------------------------------------------------------------
# Hold-repair cells
# ------------------------------------------------------------------------------

.PHONY: hold-cells hold-cells-bad

# Release 1.1 holds at least 30% fewer than release 1.0's 1,728
HOLD_CELL_LIMIT := 1209
HOLD_CASES      := $(sort $(wildcard tests/cases/hold_*.sed))

hold-cells: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)
	@echo "hold cells on $(CHECK_STAGE)"
	@python3 scripts/hold_cells.py $(CHECK_NETLIST) --at-most $(HOLD_CELL_LIMIT) --list $(CHECK_DIR)/hold_cells.tsv \
	  > $(CHECK_DIR)/hold_cells.log 2>&1; \
	status=$$?; \
	$(call report,$(CHECK_DIR)/hold_cells.log,hold cells) || status=1; \
	exit $$status

hold-cells-bad: $(CHECK_NETLIST)
	@mkdir -p $(CASE_DIR)
	@for fault in $(HOLD_CASES); do \
	  name=$$(basename $$fault .sed); \
	  sed -E -f $$fault $(CHECK_NETLIST) > $(CASE_DIR)/$$name.v; \
	  if cmp -s $(CHECK_NETLIST) $(CASE_DIR)/$$name.v; then echo "$$name: changes nothing in $(CHECK_STAGE).v"; exit 1; fi; \
	  if python3 scripts/hold_cells.py $(CASE_DIR)/$$name.v --at-most $(HOLD_CELL_LIMIT) > $(CASE_DIR)/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad netlist"; exit 1; \
	  fi; \
	  $(call judge_case,$$name,$(CASE_DIR)/$$name.log); \
	done
