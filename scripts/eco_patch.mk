# ==============================================================================
# eco_patch.mk  Small case of the ECO netlist patcher
# ==============================================================================

.PHONY: eco-patch-test

ECO_CASE  := $(BUILD)/eco_patch_test
ECO_PATCH := python3 scripts/eco_patch.py --inserted scan_out --old tests/cases/eco_patch_old.v

# The good pair must pass. Each eco_patch_new_* case edits the new netlist and
# each eco_patch_edits_* case the written edits, and then the check must fail
# with the text on the case's 'expect:' line.
eco-patch-test:
	@rm -rf $(ECO_CASE) && mkdir -p $(ECO_CASE)
	@$(ECO_PATCH) --new tests/cases/eco_patch_new.v --edits $(ECO_CASE)/case.eco \
	  --report $(ECO_CASE)/case.txt --out-netlist $(ECO_CASE)/patched.v > $(ECO_CASE)/case.log \
	  || { cat $(ECO_CASE)/case.log; exit 1; }
	@grep '^PASS' $(ECO_CASE)/case.log
	@for fault in tests/cases/eco_patch_new_*.sed tests/cases/eco_patch_edits_*.sed; do \
	  name=$$(basename $$fault .sed); \
	  cp tests/cases/eco_patch_new.v $(ECO_CASE)/$$name.v; cp $(ECO_CASE)/case.eco $(ECO_CASE)/$$name.eco; \
	  case $$name in \
	    eco_patch_new_*) sed -i -f $$fault $(ECO_CASE)/$$name.v ;; \
	    *)               sed -i -f $$fault $(ECO_CASE)/$$name.eco ;; \
	  esac; \
	  if cmp -s $(ECO_CASE)/$$name.v tests/cases/eco_patch_new.v && cmp -s $(ECO_CASE)/$$name.eco $(ECO_CASE)/case.eco; then \
	    echo "$$name: the case changed nothing"; exit 1; fi; \
	  if $(ECO_PATCH) --new $(ECO_CASE)/$$name.v --check $(ECO_CASE)/$$name.eco \
	       --report $(ECO_CASE)/$$name.txt > $(ECO_CASE)/$$name.log 2>&1; then \
	    echo "$$name: passed, but must fail"; exit 1; fi; \
	  expect="$$(sed -n 's/^# expect: //p' $$fault)"; \
	  if ! grep -qF "$$expect" $(ECO_CASE)/$$name.log; then \
	    echo "$$name: failed, but without '$$expect'"; tail -5 $(ECO_CASE)/$$name.log; exit 1; fi; \
	  echo "$$name: failed as it should"; grep -F -m1 "$$expect" $(ECO_CASE)/$$name.log | sed 's/^ */    /'; \
	done
