# ==============================================================================
# wrapper_test.mk  Frame-pair wrapper against release 1.5's in simulation
# ==============================================================================

.PHONY: frame-pairs-wrapper-test frame-pairs-wrapper-test-bad

WRAPPER_TEST      := $(PAIRS)/wrapper_test
WRAPPER_REFERENCE := rtl/pdr_sram_256x128.sv
WRAPPER_BENCH     := $(abspath scripts/frame_pair_tb.sv)
WRAPPER_MODELS    := $(abspath macros/fakeram_256x64.v macros/fakeram_256x128.v)
WRAPPER_CASES     := $(sort $(wildcard tests/cases/frame_pair_wrapper_*.sed))

# Both wrappers are named pdr_sram_256x128, so release 1.5's is compiled from
# a copy under another name
$(WRAPPER_TEST)/reference.sv: $(WRAPPER_REFERENCE)
	@mkdir -p $(@D)
	@sed 's/^module pdr_sram_256x128 /module pdr_sram_256x128_reference /' $< > $@
	@grep -q '^module pdr_sram_256x128_reference ' $@ || { echo "wrapper test: no module line renamed in $<"; rm -f $@; exit 1; }

# $(call wrapper_list,wrapper,file list)
wrapper_list = printf '%s\n' $(WRAPPER_MODELS) $(abspath $(WRAPPER_TEST)/reference.sv) $(1) $(WRAPPER_BENCH) > $(2)

# ------------------------------------------------------------------------------
# Wrapper test
# ------------------------------------------------------------------------------

frame-pairs-wrapper-test: $(WRAPPER_TEST)/reference.sv
	@echo "wrapper test on $(PAIRS_WRAPPER)"
	@$(call wrapper_list,$(abspath $(PAIRS_WRAPPER)),$(WRAPPER_TEST)/files.f)
	@$(call check_simulation,$(WRAPPER_TEST)/files.f,frame_pair_tb) > $(WRAPPER_TEST)/test.log 2>&1; \
	status=$$?; \
	$(call report,$(WRAPPER_TEST)/test.log,frame pair wrapper) || status=1; \
	exit $$status

# Each case breaks a copy of the wrapper, which must fail with its expected text
frame-pairs-wrapper-test-bad: $(WRAPPER_TEST)/reference.sv
	@if [ -z "$(WRAPPER_CASES)" ]; then echo "wrapper test: no frame_pair_wrapper case in tests/cases"; exit 1; fi
	@mkdir -p $(WRAPPER_TEST)/cases
	@for fault in $(WRAPPER_CASES); do \
	  name=$$(basename $$fault .sed); \
	  broken=$(abspath $(WRAPPER_TEST)/cases)/$$name.sv; \
	  if [ -z "$(call expected_failure,$$fault)" ]; then echo "$$name: no expect line"; exit 1; fi; \
	  sed -E -f $$fault $(PAIRS_WRAPPER) > $$broken; \
	  if cmp -s $(PAIRS_WRAPPER) $$broken; then echo "$$name: changes nothing in $(PAIRS_WRAPPER)"; exit 1; fi; \
	  $(call wrapper_list,$$broken,$${broken%.sv}.f); \
	  if $(call check_simulation,$${broken%.sv}.f,frame_pair_tb) > $${broken%.sv}.log 2>&1; then \
	    echo "$$name: the test passed a bad wrapper"; exit 1; \
	  fi; \
	  $(call judge_case,$$name,$${broken%.sv}.log); \
	done
