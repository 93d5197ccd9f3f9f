# ==============================================================================
# spares.mk  Spare-cell check of the grade's layout
# ==============================================================================

.PHONY: grade-spare-check grade-spare-check-bad

SPARE_RESULTS := $(GRADE)/flow/results
SPARE_CHECKS  := $(GRADE)/checks/spares
SPARE_PLACED  := $(SPARE_RESULTS)/6_placed.def
SPARE_CASES   := $(sort $(wildcard tests/cases/spares_*.sed))

# The layout checked against the placed one. With SPARE_STAGE=6_placed only
# the placed layout is checked, as after a run through placement.
SPARE_STAGE ?= 9_eco

SPARE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef $(addsuffix .lef,$(shell sed -n 's/^set macro_masters *{\(.*\)}/\1/p' flow/settings.tcl)))

# $(call spare_check,layout,options)
spare_check = python3 scripts/spare_check.py $(1) --settings flow/settings.tcl $(addprefix --lef ,$(SPARE_LEFS)) $(2)

# Both layouts are checked even when the first fails
grade-spare-check:
	@mkdir -p $(SPARE_CHECKS)
	@status=0; \
	echo "spare check on 6_placed"; \
	$(call spare_check,$(SPARE_PLACED)) > $(SPARE_CHECKS)/6_placed.log 2>&1 || status=1; \
	$(call report,$(SPARE_CHECKS)/6_placed.log,spare check) || status=1; \
	if [ "$(SPARE_STAGE)" != 6_placed ]; then \
	  echo "spare check on $(SPARE_STAGE) against 6_placed"; \
	  $(call spare_check,$(SPARE_RESULTS)/$(SPARE_STAGE).def,--reference $(SPARE_PLACED)) \
	    > $(SPARE_CHECKS)/$(SPARE_STAGE).log 2>&1 || status=1; \
	  $(call report,$(SPARE_CHECKS)/$(SPARE_STAGE).log,spare check) || status=1; \
	fi; \
	exit $$status

# Each case breaks the placed layout and must fail the check
grade-spare-check-bad:
	@mkdir -p $(SPARE_CHECKS)/cases
	@if [ -z "$(SPARE_CASES)" ]; then echo "spare check: no case in tests/cases"; exit 1; fi
	@for fault in $(SPARE_CASES); do \
	  name=$$(basename $$fault .sed); \
	  broken=$(SPARE_CHECKS)/cases/$$name.def; \
	  sed -E -f $$fault $(SPARE_PLACED) > $$broken || exit 1; \
	  if cmp -s $(SPARE_PLACED) $$broken; then echo "$$name: changes nothing in 6_placed.def"; exit 1; fi; \
	  if $(call spare_check,$$broken) > $${broken%.def}.log 2>&1; then \
	    echo "$$name: the check passed a bad layout"; exit 1; \
	  fi; \
	  $(call judge_case,$$name,$${broken%.def}.log); \
	done

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

.PHONY: grade-spare-picture

# The clusters in blue over the final layout, on a tint that covers every
# point within 20 um of one along the axes
grade-spare-picture: $(GRADE)/flow/reports/spares.png

$(GRADE)/flow/reports/spares.png: $(SPARE_RESULTS)/9_eco.def flow/spare_picture.py
	@mkdir -p $(@D)
	PICTURE_IN=$(abspath $<) PICTURE_OUT=$(abspath $@) python3 flow/spare_picture.py
