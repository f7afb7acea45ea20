# Two-lane derivative's function checks

L2_FUNCTION := $(BUILD)/function
L2_CASES := tests/cases_l2

.PHONY: cases-l2 cases-l2-check cases-l2-check-selftest model-test-l2

# Regenerate the committed cases from release 1.1's model at two lanes
cases-l2: $(ECO1_SRC)/patched.stamp
	$(PYTHON) $(ECO1_SRC)/model/cases.py --lanes 2 --out $(L2_CASES)

# Generate the cases afresh, beside the build
L2_FRESH := $(L2_FUNCTION)/cases_l2
$(L2_FRESH).stamp: $(ECO1_SRC)/patched.stamp
	@rm -rf $(L2_FRESH)
	@mkdir -p $(L2_FRESH)
	@echo "cases-l2-check: generating the cases at two lanes into $(L2_FRESH)"
	@$(PYTHON) $(ECO1_SRC)/model/cases.py --lanes 2 --out $(L2_FRESH) > $(L2_FRESH).log 2>&1 \
		|| { tail -20 $(L2_FRESH).log; echo "FAIL  cases-l2-check: generation failed ($(L2_FRESH).log)"; exit 1; }
	@touch $@

# Compare the committed cases with the fresh ones, file by file
L2_COMPARED ?= $(L2_CASES)
cases-l2-check: $(L2_FRESH).stamp
	@if diff -r -q -x README.rst $(L2_COMPARED) $(L2_FRESH); then \
	  echo "pass  cases-l2-check: $(L2_COMPARED) equals a fresh generation ($$(ls $(L2_FRESH) | wc -l) files)"; \
	else echo "FAIL  cases-l2-check: $(L2_COMPARED) differs from a fresh generation ($(L2_FRESH))"; exit 1; fi

# Show that the comparison fails on committed cases with one line of corrections changed
cases-l2-check-selftest: $(L2_FRESH).stamp
	@rm -rf $(L2_FUNCTION)/cases_l2_bad
	@cp -r $(L2_CASES) $(L2_FUNCTION)/cases_l2_bad
	@sed -i '100y/0123456789abcdef/123456789abcdef0/' $(L2_FUNCTION)/cases_l2_bad/workload.corr.hex
	@log=$(L2_FUNCTION)/cases_l2_bad.log; \
	if $(MAKE) --no-print-directory cases-l2-check L2_COMPARED=$(L2_FUNCTION)/cases_l2_bad > $$log 2>&1; then \
	  echo "FAIL  cases-l2-check-selftest: the check passed on a changed correction ($$log)"; exit 1; \
	elif ! grep -q 'workload.corr.hex' $$log; then \
	  echo "FAIL  cases-l2-check-selftest: the check failed, but not on workload.corr.hex ($$log)"; exit 1; \
	else echo "pass  cases-l2-check-selftest: the check fails on a changed correction"; fi

# Run release 1.1's unit checks of the model at four lanes, as released, and at two
model-test-l2: $(ECO1_SRC)/patched.stamp
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO1_SRC)/model/test_model.py --lanes 4
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO1_SRC)/model/test_model.py --lanes 2
