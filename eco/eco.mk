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
# Own checks of the ECO'd layout
# ------------------------------------------------------------------------------

ECO_STAGE   := 11_eco1
ECO_RESULTS := $(ECO)/results
ECO_BENCH   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))' 2>/dev/null)

# Release 1.1's checks, pointed at the patched sources, the ECO's netlist and
# layout and its sign-off configuration. The new gate makes 61.
ECO_CHECK_SETTINGS = RESULTS=$(ECO_RESULTS) CHECK_STAGE=$(ECO_STAGE) CHECKS=$(ECO)/checks \
  PLACED_DEF=$(ECO_RESULTS)/$(ECO_STAGE).def RTL="$(ECO_RTL)" BENCH_FILES="$(ECO_BENCH)" \
  GATE_COUNT=$$((4 + $(LANES) + 25 + 23 + 1)) GATE_CASES="$(sort $(wildcard tests/cases/eco1_gates_*.sed))" \
  GATE_NETLISTS="synth:$(ECO)/synth/pdr_slice.v $(ECO_STAGE):$(ECO_RESULTS)/$(ECO_STAGE).v" \
  SIGNOFF=signoff/pdr_slice_eco1.toml

.PHONY: eco1-own-checks eco1-gate-check-bad

eco1-own-checks: $(ECO_DESIGN)
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_SETTINGS) \
	  CHECK_SPEF_SS=$(CHECK_SPEF_SS) CHECK_SPEF_FF=$(CHECK_SPEF_FF)

eco1-gate-check-bad: $(ECO_DESIGN)
	$(MAKE) --no-print-directory gate-check-bad $(ECO_CHECK_SETTINGS)
