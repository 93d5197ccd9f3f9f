# ==============================================================================
# grade.mk  The 1.1 GHz grade of release 1.2's function
# ==============================================================================

# The grade is release 1.2's function, the patched copy that eco1-source makes,
# laid out anew from synthesis at a clk period of 909 ps in release 1.2's
# outline and pins. It runs this Makefile's own stages in a make of its own,
# with its own build folder, constraints, settings and sign-off configuration.

GRADE        := $(BUILD)/grade1100
GRADE_SRC    := $(GRADE)/src
GRADE_DESIGN := $(GRADE_SRC)/design.json
GRADE_PERIOD := 0.909
GRADE_FUNC   := constraints/func_1100.sdc
GRADE_SHIFT  := constraints/shift_1100.sdc
GRADE_FLOW   := flow/grade_1100.tcl
GRADE_SIGNOFF := signoff/pdr_slice_1100.toml

.PHONY: grade-source

grade-source: $(GRADE_DESIGN)

# The grade's own copy of the patched sources, so that a make of the ECO
# never rewrites what the grade's runs read
$(GRADE_DESIGN): $(ECO_DESIGN) grade/design.py
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(GRADE_SRC)
	sed 's|$(ECO_SRC)/|$(GRADE_SRC)/|g' $(ECO_DESIGN) > $(GRADE_SRC)/patched.json
	python3 grade/design.py $(GRADE_SRC)/patched.json $(GRADE_PERIOD) $(GRADE_FUNC) > $@.new && mv $@.new $@

grade_list = $$(python3 -c 'import json; d = json.load(open("$(GRADE_DESIGN)")); print(" ".join(d$(1)))')

# $(call grade_make,targets): a make of this Makefile on the grade's build
grade_make = $(MAKE) --no-print-directory BUILD=$(GRADE) RTL="$(call grade_list,["files"])" \
  FUNC_SDC=$(GRADE_FUNC) SHIFT_SDC=$(GRADE_SHIFT) FLOW_GRADE=$(GRADE_FLOW) SIGNOFF=$(GRADE_SIGNOFF) \
  CHECK_SDC=$(GRADE_FUNC) $(1)

# make grade-synth, grade-place, grade-gds, grade-early, ...: the stage of
# the same name on the grade
grade-%: $(GRADE_DESIGN) FORCE
	$(call grade_make,$*)
