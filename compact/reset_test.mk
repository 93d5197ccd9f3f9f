# ==============================================================================
# reset_test.mk  Figure input across core resets, on the copies that carry the
#                core reset mend
# ==============================================================================

# The compact derivative's copy carries the mend's patches, and the frame-pair
# derivative's copy is that copy with its own pass-frame wrapper. Both run the
# same test, and the mend reversed on either copy must fail it.

.PHONY: compact-reset-test compact-reset-test-bad frame-pairs-reset-test frame-pairs-reset-test-bad

RESET_TEST_BENCH    := $(abspath scripts/fig_reset_tb.sv)
RESET_TEST_MEND     := compact/rtl.patch
RESET_TEST_REVERSED := tests/cases/fig_reset_mend_reversed.txt
RESET_TEST_CASES    := $(sort $(wildcard tests/cases/fig_reset_*.sed))

# A run takes about a second. The limit stops a hang that the bench's own
# watchdog does not reach.
RESET_TEST_SECONDS := 300

# Each target's copy: its description, its sources and its build folder
compact-reset-test compact-reset-test-bad: $(COMPACT_DESIGN)
compact-reset-test compact-reset-test-bad: RESET_TEST_DESIGN := $(COMPACT_DESIGN)
compact-reset-test compact-reset-test-bad: RESET_TEST_SRC    := $(COMPACT_SRC)
compact-reset-test compact-reset-test-bad: RESET_TEST        := $(COMPACT)/reset_test

frame-pairs-reset-test frame-pairs-reset-test-bad: $(PAIRS_DESIGN)
frame-pairs-reset-test frame-pairs-reset-test-bad: RESET_TEST_DESIGN := $(PAIRS_DESIGN)
frame-pairs-reset-test frame-pairs-reset-test-bad: RESET_TEST_SRC    := $(PAIRS_SRC)
frame-pairs-reset-test frame-pairs-reset-test-bad: RESET_TEST        := $(PAIRS)/reset_test

reset_test_sources = $$(python3 -c 'import json; print(" ".join(json.load(open("$(RESET_TEST_DESIGN)"))["files"]))')

# $(call reset_test_list,folder,file list,reversed patch): the copy's sources
# as found in the folder, which holds the copy or a changed copy of it. A
# source may be missing only where the reversed patch had added it.
define reset_test_list
sources="$(reset_test_sources)" && [ -n "$$sources" ] \
  || { echo "figure reset: no sources read from $(RESET_TEST_DESIGN)"; exit 1; }; \
root=$$(cd $(1) && pwd) || exit 1; \
files=""; \
for source in $$sources; do \
  path=$${source#$(RESET_TEST_SRC)/}; \
  if [ -f $$root/$$path ]; then files="$$files $$root/$$path"; \
  elif [ -z "$(3)" ] || ! grep -q "^+++ b/$$path" $(3); then echo "figure reset: $(1)/$$path is missing"; exit 1; fi; \
done; \
printf '%s\n' $(abspath scripts/check_cells.sv $(MACRO_MODELS)) $$files $(RESET_TEST_BENCH) > $(2)
endef

reset_test_run = timeout $(RESET_TEST_SECONDS) $(call check_simulation,$(1),fig_reset_tb) > $(2) 2>&1

# $(call reset_test_judge,name,log): a bad design must fail with its verdict
# printed and its case's expected text
reset_test_judge = if ! grep -q '^figure reset: [0-9]* failures' $(2); then \
    echo "$(1): stopped before the verdict"; tail -20 $(2); exit 1; \
  fi; \
  $(call judge_case,$(1),$(2))

# ------------------------------------------------------------------------------
# Reset test
# ------------------------------------------------------------------------------

compact-reset-test frame-pairs-reset-test:
	@echo "figure reset test on $(RESET_TEST_SRC)"
	@mkdir -p $(RESET_TEST)
	@$(call reset_test_list,$(RESET_TEST_SRC),$(RESET_TEST)/files.f)
	@$(call reset_test_run,$(RESET_TEST)/files.f,$(RESET_TEST)/test.log); \
	status=$$?; \
	$(call report,$(RESET_TEST)/test.log,figure reset) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Bad designs
# ------------------------------------------------------------------------------

# The mend reversed on the copy, exactly as it is applied, with no offset or
# fuzz. Each further case breaks one line of the mended sources.
compact-reset-test-bad frame-pairs-reset-test-bad:
	@fault=$(RESET_TEST_REVERSED); \
	name=$$(basename $$fault .txt); \
	folder=$(RESET_TEST)/$$name; \
	if [ -z "$(call expected_failure,$$fault)" ]; then echo "$$name: no expect line in $$fault"; exit 1; fi; \
	rm -rf $$folder; mkdir -p $$folder; \
	cp -r $(RESET_TEST_SRC)/rtl $$folder; \
	patch -d $$folder -R -p1 -F0 -E --no-backup-if-mismatch < $(RESET_TEST_MEND) > $$folder.patch.log 2>&1 \
	  || { echo "$$name: $(RESET_TEST_MEND) does not reverse"; cat $$folder.patch.log; exit 1; }; \
	if grep -qiE 'offset|fuzz' $$folder.patch.log; then echo "$$name: $(RESET_TEST_MEND) reverses only inexactly"; cat $$folder.patch.log; exit 1; fi; \
	$(call reset_test_list,$$folder,$$folder.f,$(RESET_TEST_MEND)); \
	if $(call reset_test_run,$$folder.f,$$folder.log); then \
	  echo "$$name: the test passed a bad design"; exit 1; \
	fi; \
	$(call reset_test_judge,$$name,$$folder.log)
	@if [ -z "$(RESET_TEST_CASES)" ]; then echo "figure reset: no fig_reset case in tests/cases"; exit 1; fi
	@for fault in $(RESET_TEST_CASES); do \
	  name=$$(basename $$fault .sed); \
	  folder=$(RESET_TEST)/$$name; \
	  if [ -z "$(call expected_failure,$$fault)" ]; then echo "$$name: no expect line"; exit 1; fi; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  cp -r $(RESET_TEST_SRC)/rtl $$folder; \
	  sed -i -E -f $$fault $$folder/rtl/*.sv; \
	  if diff -rq $(RESET_TEST_SRC)/rtl $$folder/rtl > /dev/null; then echo "$$name: changes nothing in the RTL"; exit 1; fi; \
	  $(call reset_test_list,$$folder,$$folder.f); \
	  if $(call reset_test_run,$$folder.f,$$folder.log); then \
	    echo "$$name: the test passed a bad design"; exit 1; \
	  fi; \
	  $(call reset_test_judge,$$name,$$folder.log); \
	done
