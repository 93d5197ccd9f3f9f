# ==============================================================================
# eco2.mk  Stall flags of release 1.4 on the grade's spare cells
# ==============================================================================

# The grade's sources stay as committed. Release 1.4's patches go on top of
# the grade's copy of release 1.2's patched sources, under build/eco2/src,
# and the layout change starts from the grade's final database.

ECO2          := $(BUILD)/eco2
ECO2_SRC      := $(ECO2)/src
ECO2_DESIGN   := $(ECO2_SRC)/design.json
ECO2_PATCHES  := $(wildcard $(addprefix eco/eco2/,rtl.patch model.patch tb.patch))
ECO2_SIGNOFF  := signoff/pdr_slice_1100_eco2.toml
ECO2_SIGNOFF_OUT := $(BUILD)/signoff/pdr_slice_1100_eco2

.PHONY: eco2-source eco2-patch-check eco2-synth eco2-bench

eco2-source: $(ECO2_DESIGN)

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# Each patch must apply exactly, with no offset or fuzz
ECO2_RUNS := eco/eco2/runs.txt

$(ECO2_DESIGN): $(GRADE_DESIGN) $(ECO2_PATCHES) $(ECO2_RUNS) eco/eco2/design.py
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/model $(GRADE_SRC)/tb $(ECO2_SRC)
	for patch in $(ECO2_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO2_SRC) -p1 -F0 --no-backup-if-mismatch < $$patch > $(ECO2_SRC)/patch.log 2>&1 \
	    || { cat $(ECO2_SRC)/patch.log; exit 1; }; \
	  if grep -qiE 'offset|fuzz' $(ECO2_SRC)/patch.log; then cat $(ECO2_SRC)/patch.log; exit 1; fi; \
	done
	python3 eco/eco2/design.py $(GRADE_DESIGN) $(GRADE_SRC) $(ECO2_SRC) $(ECO2_RUNS) > $@.new && mv $@.new $@

eco2-patch-check: $(ECO2_DESIGN)
	@echo "eco2: $(words $(ECO2_PATCHES)) patches apply to the grade's sources"

ECO2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))' 2>/dev/null)

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------

# The reference of the ECO's equivalence proof, synthesized as the grade is
eco2-synth: $(ECO2)/synth/pdr_slice.v

$(ECO2)/synth/pdr_slice.v: SYNTH_KEEP_MODULES := $(GRADE_KEEP_MODULES)

$(ECO2)/synth/pdr_slice.v: $(ECO2_DESIGN) tools/synth.tcl $(GRADE_FUNC)
	$(call synthesize,$(ECO2)/synth,$(LANES),$(abspath $(GRADE_FUNC)),$(abspath $(ECO2_RTL)))

# ------------------------------------------------------------------------------
# Bench on the patched copy
# ------------------------------------------------------------------------------

eco2-bench: $(ECO2_DESIGN)
	signoff run $(ECO2_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff-eco2-bench
