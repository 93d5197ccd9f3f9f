# ==============================================================================
# reset_test.mk  Frame-pair figure input across core resets
# ==============================================================================

.PHONY: frame-pairs-reset-test frame-pairs-reset-test-bad

RESET_TEST          := $(PAIRS)/reset_test
RESET_TEST_BENCH    := $(abspath scripts/fig_reset_tb.sv)
RESET_TEST_MEND     := frame_pairs/rtl.patch
RESET_TEST_REVERSED := tests/cases/frame_pairs_reset_mend_reversed.txt
RESET_TEST_CASES    := $(sort $(wildcard tests/cases/frame_pairs_reset_*.sed))

# A run takes about a second. The limit stops a hang that the bench's own
# watchdog does not reach.
RESET_TEST_SECONDS := 300

# $(call reset_test_list,folder,file list,reversed patch): the derivative's
# sources as found in the folder, which holds the copy or a changed copy of it.
# A source may be missing only where the reversed patch had added it.
define reset_test_list
sources="$(call pairs_list,["files"])" && [ -n "$$sources" ] \
  || { echo "figure reset: no sources read from $(PAIRS_DESIGN)"; exit 1; }; \
root=$$(cd $(1) && pwd) || exit 1; \
files=""; \
for source in $$sources; do \
  path=$${source#$(PAIRS_SRC)/}; \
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

frame-pairs-reset-test: $(PAIRS_DESIGN)
	@echo "figure reset test on $(PAIRS_SRC)"
	@mkdir -p $(RESET_TEST)
	@$(call reset_test_list,$(PAIRS_SRC),$(RESET_TEST)/files.f)
	@$(call reset_test_run,$(RESET_TEST)/files.f,$(RESET_TEST)/test.log); \
	status=$$?; \
	$(call report,$(RESET_TEST)/test.log,figure reset) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Bad designs
# ------------------------------------------------------------------------------

# The mend reversed on a copy, exactly as it is applied, with no offset or
# fuzz. Each further case breaks one line of the mended sources.
frame-pairs-reset-test-bad: $(PAIRS_DESIGN)
	@fault=$(RESET_TEST_REVERSED); \
	name=$$(basename $$fault .txt); \
	folder=$(RESET_TEST)/$$name; \
	if [ -z "$(call expected_failure,$$fault)" ]; then echo "$$name: no expect line in $$fault"; exit 1; fi; \
	rm -rf $$folder; mkdir -p $$folder; \
	cp -r $(PAIRS_SRC)/rtl $$folder; \
	patch -d $$folder -R -p1 -F0 -E --no-backup-if-mismatch < $(RESET_TEST_MEND) > $$folder.patch.log 2>&1 \
	  || { echo "$$name: $(RESET_TEST_MEND) does not reverse"; cat $$folder.patch.log; exit 1; }; \
	if grep -qiE 'offset|fuzz' $$folder.patch.log; then echo "$$name: $(RESET_TEST_MEND) reverses only inexactly"; cat $$folder.patch.log; exit 1; fi; \
	$(call reset_test_list,$$folder,$$folder.f,$(RESET_TEST_MEND)); \
	if $(call reset_test_run,$$folder.f,$$folder.log); then \
	  echo "$$name: the test passed a bad design"; exit 1; \
	fi; \
	$(call reset_test_judge,$$name,$$folder.log)
	@if [ -z "$(RESET_TEST_CASES)" ]; then echo "figure reset: no frame_pairs_reset case in tests/cases"; exit 1; fi
	@for fault in $(RESET_TEST_CASES); do \
	  name=$$(basename $$fault .sed); \
	  folder=$(RESET_TEST)/$$name; \
	  if [ -z "$(call expected_failure,$$fault)" ]; then echo "$$name: no expect line"; exit 1; fi; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  cp -r $(PAIRS_SRC)/rtl $$folder; \
	  sed -i -E -f $$fault $$folder/rtl/*.sv; \
	  if diff -rq $(PAIRS_SRC)/rtl $$folder/rtl > /dev/null; then echo "$$name: changes nothing in the RTL"; exit 1; fi; \
	  $(call reset_test_list,$$folder,$$folder.f); \
	  if $(call reset_test_run,$$folder.f,$$folder.log); then \
	    echo "$$name: the test passed a bad design"; exit 1; \
	  fi; \
	  $(call reset_test_judge,$$name,$$folder.log); \
	done
