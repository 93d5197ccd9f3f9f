# ==============================================================================
# clock_gates.mk  Clock gate check on the RTL and netlists
# ==============================================================================

.PHONY: gate-check gate-check-bad

GATES      = $(CHECKS)/gates
GATE_CASES = $(sort $(wildcard tests/cases/gates_*.sed))

# Release 1.0's gates: one each in the register block, blur, splitter and
# reorder read side, and one per lane. Release 1.1 adds 25 in the accumulator,
# figure input, figure buffer and register block, and 23 in the rasterizer's
# word pipeline, walk, figure setup and record queue.
GATE_COUNT := $(shell echo $$((4 + $(LANES) + 25 + 23)))

# Netlists as label:file, the synthesized one and the newest layout stage
GATE_NETLISTS ?= synth:$(FLOW)/synth/pdr_slice.v $(CHECK_STAGE):$(CHECK_NETLIST)

# Random start of the netlist runs
GATE_SEED ?= 1

BENCH_TOP   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS  := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

# The idle windows that the check is mainly for are those of the workload run,
# which also shows the table of gates
GATE_TABLE_RUN := +test=workload,+seed=1

# $(call gate_list,folder,run): the file list of one run, the folder's sources
# and the run's plusargs
gate_list = $(1)/$$(echo $(2) | tr -d '+' | tr '=,' '_-').f

gate_write_list = { echo "-f $$(realpath $(1)/sources.f)"; echo $(2) | tr ',' '\n'; \
  echo "+gates=$(GATE_COUNT)"; } > $(call gate_list,$(1),$(2))

# $(call gate_verdict,log,run): the table of the workload run, and the FAIL and
# verdict lines of every other run
gate_verdict = if [ "$(2)" = "$(GATE_TABLE_RUN)" ]; then $(call report,$(1),gate check); \
  else grep '^FAIL' $(1); grep '^gate check' $(1) || { echo "gate check: stopped early"; tail -20 $(1); false; }; fi

# $(call gate_runs,folder,simulation of $$list): every bench run, and status=1
# when one fails
gate_runs = for run in $(BENCH_RUNS); do \
    list=$(call gate_list,$(1),$$run); \
    $(call gate_write_list,$(1),$$run); \
    echo "  run $$(echo $$run | tr -d '+' | tr ',' ' ')"; \
    $(2) > $${list%.f}.log 2>&1 || status=1; \
    $(call gate_verdict,$${list%.f}.log,$$run) || status=1; \
  done

# ------------------------------------------------------------------------------
# RTL and netlists, every bench run
# ------------------------------------------------------------------------------

gate-check: $(CELL_MODELS)
	@mkdir -p $(GATES)/rtl
	@printf '%s\n' $(abspath scripts/check_cells.sv $(MACRO_MODELS) $(CHECK_RTL) $(BENCH_FILES) scripts/clock_gate_check.sv) \
	  > $(GATES)/rtl/sources.f
	@status=0; \
	echo "gate check on the RTL"; \
	$(call gate_runs,$(GATES)/rtl,$(call check_simulation,$$list,$(BENCH_TOP))); \
	for entry in $(GATE_NETLISTS); do \
	  label=$${entry%%:*}; netlist=$${entry#*:}; folder=$(GATES)/$$label; \
	  echo "gate check on $$label"; \
	  if [ ! -f "$$netlist" ]; then echo "FAIL  no netlist $$netlist"; status=1; continue; fi; \
	  mkdir -p $$folder; \
	  printf '%s\n' $(CELL_FILES) $$(realpath $$netlist) $(abspath $(BENCH_FILES) scripts/clock_gate_check.sv) \
	    > $$folder/sources.f; \
	  $(call gate_runs,$$folder,$(call check_netlist_simulation,$$list,$(BENCH_TOP),pdr_slice,$(GATE_SEED))); \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Bad RTL, workload run
# ------------------------------------------------------------------------------

# A case is applied to every RTL file, and must change at least one
gate-check-bad:
	@for fault in $(GATE_CASES); do \
	  name=$$(basename $$fault .sed); \
	  folder=$(GATES)/cases/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  changed=0; files=""; \
	  for source in $(CHECK_RTL); do \
	    sed -E -f $$fault $$source > $$folder/$$(basename $$source); \
	    if cmp -s $$source $$folder/$$(basename $$source); then files="$$files $(CURDIR)/$$source"; \
	    else files="$$files $(CURDIR)/$$folder/$$(basename $$source)"; changed=1; fi; \
	  done; \
	  if [ $$changed -eq 0 ]; then echo "$$name: changes nothing in the RTL"; exit 1; fi; \
	  printf '%s\n' $(abspath scripts/check_cells.sv $(MACRO_MODELS)) $$files \
	    $(abspath $(BENCH_FILES) scripts/clock_gate_check.sv) > $$folder/sources.f; \
	  $(call gate_write_list,$$folder,$(GATE_TABLE_RUN)); \
	  if $(call check_simulation,$(call gate_list,$$folder,$(GATE_TABLE_RUN)),$(BENCH_TOP)) > $$folder.log 2>&1; then \
	    echo "$$name: the check passed a bad design"; exit 1; \
	  fi; \
	  $(call judge_case,$$name,$$folder.log); \
	done

# ------------------------------------------------------------------------------
# Enable duty of every register bank at both operating points
# ------------------------------------------------------------------------------

.PHONY: enable-duty

DUTY_FILES = $(abspath scripts/check_cells.sv $(MACRO_MODELS) $(CHECK_RTL) $(BENCH_FILES) scripts/enable_duty.sv \
  $(sort $(wildcard scripts/enable_duty_*.sv)))

# The workload run with a probe on each bank that took every edge in release
# 1.0, in the windows of the power check
enable-duty:
	@mkdir -p $(GATES)/duty
	@window=$$($(call power_toml,$(SIGNOFF),window)) || exit 1; \
	set -- $$window; \
	printf '%s\n' $(DUTY_FILES) $(POWER_RUN) +stream_from_ns=$$1 +stream_to_ns=$$2 \
	  +config_from_ns=$(POWER_CONFIG_FROM_NS) +config_to_ns=$(POWER_CONFIG_TO_NS) > $(GATES)/duty/run.f; \
	status=0; \
	$(call check_simulation,$(GATES)/duty/run.f,$(BENCH_TOP)) > $(GATES)/duty/run.log 2>&1 || status=1; \
	printf '%-50s %5s  %7s  %7s  %s\n' bank width config stream gate; \
	grep '^DUTY' $(GATES)/duty/run.log | cut -c7- | sort; \
	if grep -q '^FAIL' $(GATES)/duty/run.log || ! grep -q '^DUTY' $(GATES)/duty/run.log; then \
	  grep '^FAIL' $(GATES)/duty/run.log; tail -5 $(GATES)/duty/run.log; status=1; fi; \
	echo "enable duty: $$(grep -c '^DUTY' $(GATES)/duty/run.log) banks"; \
	exit $$status
