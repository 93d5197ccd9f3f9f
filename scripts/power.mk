# ==============================================================================
# power.mk  Power windows and power of the two operating points
# ==============================================================================

.PHONY: power-windows power-windows-bad power-points power-points-bad power-report-only

POWER       = $(BUILD)/power
POWER_CASES = $(sort $(wildcard tests/cases/power_*.sed))

# The workload run at release 1.2's clock. A speed grade passes its own run
# and configuration point.
POWER_RUN ?= +test=workload +seed=1 +period_ns=1

# The configuration point of the workload run, from the core clock edge that
# first sees a register request of the fault-map load to the edge that first
# sees the request of the GAIN write after it. The run offers no record in
# between. Both edges were printed by the window monitor on the RTL.
POWER_CONFIG_FROM_NS ?= 48.5
POWER_CONFIG_TO_NS   ?= 30778.5

# ------------------------------------------------------------------------------
# Sign-off configuration
# ------------------------------------------------------------------------------

# Reads the [power] window or the macros' planning figures of a configuration
# and of the files that it includes, and prints FAIL when they are missing
define POWER_TOML
import sys, tomllib

def load(path):
    with open(path, "rb") as source:
        table = tomllib.load(source)
    included = table.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in load(name).items():
            if isinstance(value, dict) and isinstance(table.get(key), dict):
                table[key] = {**value, **table[key]}
            else:
                table.setdefault(key, value)
    return table

path, what = sys.argv[1], sys.argv[2]
try:
    power = load(path).get("power", {})
except (OSError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"FAIL  {path} cannot be read: {error}")
if what == "window":
    bounds = [power.get("from_ns"), power.get("to_ns")]
    if not all(isinstance(bound, (int, float)) for bound in bounds):
        sys.exit(f"FAIL  streaming: {path} gives no [power] from_ns and to_ns in ns ({bounds[0]}, {bounds[1]})")
    print(*bounds)
else:
    macros = power.get("macro_mw", {})
    if not macros:
        sys.exit(f"FAIL  {path} gives no [power.macro_mw]")
    print(" ".join(f"{name} {value}" for name, value in macros.items()))
endef
export POWER_TOML

# $(call power_toml,configuration,window|macros)
power_toml = python3 -c "$$POWER_TOML" $(1) $(2)

# ------------------------------------------------------------------------------
# Window check on the RTL
# ------------------------------------------------------------------------------

POWER_RTL_FILES = $(abspath scripts/check_cells.sv $(MACRO_MODELS) $(CHECK_RTL) $(BENCH_FILES) scripts/power_window_check.sv)

# $(call window_check,configuration,folder): the workload run with the window
# monitor bound in, judged against the configuration's streaming window and the
# configuration point above
window_check = mkdir -p $(2); \
  if ! window=$$($(call power_toml,$(1),window) 2>&1); then echo "$$window" > $(2)/run.log; false; else \
    set -- $$window; \
    printf '%s\n' $(POWER_RTL_FILES) $(POWER_RUN) +stream_from_ns=$$1 +stream_to_ns=$$2 \
      +config_from_ns=$(POWER_CONFIG_FROM_NS) +config_to_ns=$(POWER_CONFIG_TO_NS) > $(2)/run.f; \
    $(call check_simulation,$(2)/run.f,$(BENCH_TOP)) > $(2)/run.log 2>&1; \
  fi

power-windows:
	@echo "power windows of $(SIGNOFF) on the RTL"
	@status=0; \
	$(call window_check,$(SIGNOFF),$(POWER)/windows) || status=1; \
	$(call report,$(POWER)/windows/run.log,power windows) || status=1; \
	exit $$status

# A case breaks a copy of the configuration
power-windows-bad:
	@for fault in $(POWER_CASES); do \
	  name=$$(basename $$fault .sed); \
	  folder=$(POWER)/cases/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  sed -E -f $$fault $(SIGNOFF) > $$folder/config.toml; \
	  if cmp -s $(SIGNOFF) $$folder/config.toml; then echo "$$name: changes nothing in $(SIGNOFF)"; exit 1; fi; \
	  if ( $(call window_check,$$folder/config.toml,$$folder/windows) ); then \
	    echo "$$name: the check passed a bad configuration"; exit 1; \
	  fi; \
	  $(call judge_case,$$name,$$folder/windows/run.log); \
	done

# ------------------------------------------------------------------------------
# Power of the operating points on a final layout
# ------------------------------------------------------------------------------

# Any project's layout can be measured with this project's bench and
# configuration, for example release 1.0's:
#   make power-points POWER_LABEL=v10 POWER_LAYOUT_DIR=/work/v10/build/flow/results \
#     POWER_SPEF=/var/cache/pdr/v10-power/parasitics/TT.spef
POWER_LABEL      ?= $(POWER_STAGE)
POWER_LAYOUT_DIR ?= $(RESULTS)
POWER_STAGE      ?= 9_eco
POWER_NETLIST    ?= $(POWER_LAYOUT_DIR)/$(POWER_STAGE).v
POWER_DEF        ?= $(POWER_LAYOUT_DIR)/$(POWER_STAGE).def
POWER_SDC        ?= constraints/func.sdc
POWER_CONFIG     ?= $(SIGNOFF)

# The typical extraction of the sign-off run when there is one. Left empty,
# the layout session extracts with the kit's rules.
POWER_SPEF ?= $(wildcard $(BUILD)/signoff/pdr_slice/parasitics/TT.spef)

POWER_POINTS = $(POWER)/$(POWER_LABEL)

# $(call power_activity,folder,configuration): the workload run on the netlist,
# writing folder/configuration.saif and folder/streaming.saif
power_activity = mkdir -p $(1); \
  if ! window=$$($(call power_toml,$(2),window) 2>&1); then echo "$$window" > $(1)/run.log; false; else \
    set -- $$window; \
    $(call activity_run,$(POWER_POINTS)/bench,$(POWER_RUN) +activity_dir=$(abspath $(1)) \
      +window=configuration:$(POWER_CONFIG_FROM_NS):$(POWER_CONFIG_TO_NS) +window=streaming:$$1:$$2) \
      > $(1)/run.log 2>&1 && tail -3 $(1)/run.log | grep -q '^BENCH PASS'; \
  fi

# $(call power_session,point,folder,planning figures)
power_session = POWER_SETTINGS=flow/settings.tcl POWER_DEF=$(abspath $(POWER_DEF)) \
  POWER_SDC=$(abspath $(POWER_SDC)) POWER_SPEF=$(if $(POWER_SPEF),$(abspath $(POWER_SPEF))) \
  POWER_ACTIVITY=$(abspath $(2))/$(1).saif POWER_SCOPE=TOP/$(BENCH_TOP)/dut POWER_POINT=$(1) \
  POWER_REPORT=$(abspath $(2))/$(1).txt POWER_MACRO_MW="$(3)"

$(POWER_POINTS)/bench/power_bench: $(POWER_NETLIST) $(CELL_MODELS) scripts/power_activity.cpp
	@mkdir -p $(@D)
	@printf '%s\n' $(CELL_FILES) $(abspath $(POWER_NETLIST) $(BENCH_FILES)) > $(@D)/files.f
	@$(call activity_build,$(@D),$(@D)/files.f,$(BENCH_TOP),scripts/power_activity.cpp)

# $(call power_report_step,folder): both sessions, then the table of both
# points
power_report_step = status=0; \
  macros=$$($(call power_toml,$(POWER_CONFIG),macros)) || exit 1; \
  for point in configuration streaming; do \
    $(call layout_script,scripts/power_report.tcl,$(call power_session,$$point,$(1),$$macros)) \
      > $(1)/$$point.log 2>&1 || status=1; \
    $(call report,$(1)/$$point.log,power report) || status=1; \
  done; \
  [ $$status -eq 0 ] || exit 1; \
  echo "power of $(POWER_LABEL) in mW, typical corner, parasitics $$(sed -n 's/^parasitics *//p' $(1)/streaming.txt)"; \
  paste <(grep '_mw ' $(1)/configuration.txt) <(grep '_mw ' $(1)/streaming.txt) \
    | awk 'BEGIN { printf "%-24s %14s %14s\n", "", "configuration", "streaming" } \
           { printf "%-24s %14s %14s\n", $$1, $$2, $$4 }'

power-points: SHELL := /bin/bash
power-points: $(POWER_POINTS)/bench/power_bench $(POWER_DEF)
	@echo "power of $(POWER_LABEL): $(POWER_NETLIST), $(POWER_DEF)"
	@if ! ( $(call power_activity,$(POWER_POINTS)/activity,$(POWER_CONFIG)) ); then \
	  grep -E '^(FAIL|BENCH|%Error)' $(POWER_POINTS)/activity/run.log || tail -20 $(POWER_POINTS)/activity/run.log; \
	  echo "power report: the activity run failed"; exit 1; \
	fi
	@grep '^INFO' $(POWER_POINTS)/activity/run.log
	@$(call power_report_step,$(POWER_POINTS)/activity)

# A case with an 'expect points:' line breaks a copy of the configuration, and
# the run or the report must fail with that text
power-points-bad: SHELL := /bin/bash
power-points-bad: $(POWER_POINTS)/bench/power_bench $(POWER_DEF)
	@for fault in $(POWER_CASES); do \
	  expect=$$(sed -n 's/^# expect points: //p' $$fault); \
	  [ -n "$$expect" ] || continue; \
	  name=$$(basename $$fault .sed); \
	  folder=$(POWER_POINTS)/cases/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  sed -E -f $$fault $(POWER_CONFIG) > $$folder/config.toml; \
	  log=$$folder/points.log; \
	  if ( $(call power_activity,$$folder,$$folder/config.toml) ) > $$log 2>&1 \
	     && ( $(MAKE) --no-print-directory -s $(KEEP_OLD) power-report-only POWER_ACTIVITY_DIR=$$folder ) >> $$log 2>&1; then \
	    echo "$$name: the report passed a bad configuration"; exit 1; \
	  fi; \
	  cat $$folder/run.log >> $$log 2>/dev/null; \
	  if ! grep '^FAIL' $$log | grep -qF "$$expect"; then echo "$$name: failed, but without '$$expect'"; exit 1; fi; \
	  echo "$$name: failed as it should"; grep '^FAIL' $$log | grep -F -m3 "$$expect" | sed 's/^/    /'; \
	done

# The report sessions alone, on the activity of an earlier run
power-report-only: SHELL := /bin/bash
power-report-only:
	@$(call power_report_step,$(POWER_ACTIVITY_DIR))
