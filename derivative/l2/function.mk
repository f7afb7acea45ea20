# Two-lane derivative's function checks

L2_FUNCTION := $(BUILD)/function
L2_CASES := tests/cases_l2
L2_CASE_NAMES := workload dispersion freq_gaps history framing freeze settings_mid_block
L2_RUNS := $(addprefix case=$(L2_CASES)/,$(L2_CASE_NAMES)) test=resets test=axi test=cd_loop test=xcheck test=ctrl_reset test=settle_first_block

.PHONY: cases-l2 cases-l2-check cases-l2-check-selftest model-test-l2 l2-sim l2-bench-selftest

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

# Build the derivative's bench from its copy of the sources, with the derivative's macros
# Compile the C++ at -O1, which took three minutes where the default took six; the runs take about a second either way.
L2_BENCH := $(L2_FUNCTION)/verilator/$(BENCH_TOP)
L2_BENCH_FILES = $(addprefix $(ECO1_SRC)/,$(BENCH_FILES))
L2_VERILATOR = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	$(addprefix -D,$(RTL_DEFINES)) --top-module $(BENCH_TOP)

$(L2_BENCH): $(ECO1_SRC)/patched.stamp
	@mkdir -p $(dir $@)
	@echo "l2-sim: building the bench with $(RTL_DEFINES) into $(dir $@)"
	@$(L2_VERILATOR) -Mdir $(dir $@) -o $(BENCH_TOP) $(L2_BENCH_FILES) > $(L2_FUNCTION)/build.log 2>&1 \
		|| { tail -20 $(L2_FUNCTION)/build.log; exit 1; }

# Run every run of the derivative's bench from the project's root, where it reads the cases
l2-sim: $(L2_BENCH)
	@failed=""; \
	for run in $(L2_RUNS); do \
	  log=$(L2_FUNCTION)/$${run##*/}.log; \
	  start=$$(date +%s.%N); \
	  $< +$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(call bench_verdict,$$log); then echo "pass  $$run  ($$seconds s)"; \
	  else echo "FAIL  $$run  ($$seconds s, $$log)"; failed="$$failed $$run"; fi; \
	done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

# Build release 1.1's bench without the derivative's bench patch
L2_SELFTEST := $(L2_FUNCTION)/bench-selftest
L2_SELFTEST_BENCH := $(L2_SELFTEST)/verilator/$(BENCH_TOP)

$(L2_SELFTEST)/cpe_tb.sv: $(ECO1_SRC)/patched.stamp derivative/l2/bench.patch
	@mkdir -p $(dir $@)
	@patch -s -R -o - $(ECO1_SRC)/tb/cpe_tb.sv derivative/l2/bench.patch > $@ || { rm -f $@; exit 1; }

$(L2_SELFTEST_BENCH): $(L2_SELFTEST)/cpe_tb.sv
	@mkdir -p $(dir $@)
	@echo "l2-bench-selftest: building release 1.1's bench with $(RTL_DEFINES) into $(dir $@)"
	@$(L2_VERILATOR) -Mdir $(dir $@) -o $(BENCH_TOP) $(filter-out %/tb/cpe_tb.sv,$(L2_BENCH_FILES)) $< \
		> $(L2_SELFTEST)/build.log 2>&1 || { tail -20 $(L2_SELFTEST)/build.log; exit 1; }

# Show that each run with counts sized for 16-cycle blocks fails at two lanes on such a count
L2_SELFTEST_EXPECT := \
	'test=resets:offset windows not full at the end of the first epoch$$' \
	'test=axi:bench missed the drive point of edge [0-9]+$$' \
	'test=cd_loop:no dispersion update$$' \
	'test=ctrl_reset:watchdog: ctrl_reset still running at edge 19001$$'

l2-bench-selftest: $(L2_SELFTEST_BENCH)
	@missing=0; \
	for expected in $(L2_SELFTEST_EXPECT); do \
	  run=$${expected%%:*}; pattern=$${expected#*:}; \
	  log=$(L2_SELFTEST)/$$run.log; \
	  $< +$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  if $(call bench_verdict,$$log); then echo "  $$run passed"; missing=1; \
	  elif grep -Eq "^ERROR .*$$pattern" $$log; then echo "  $$run failed as expected: $$(grep -Em1 "^ERROR .*$$pattern" $$log)"; \
	  else echo "  $$run failed, but without: $$pattern"; missing=1; fi; \
	done; \
	if test $$missing -ne 0; then echo "FAIL  l2-bench-selftest: a run did not fail on its count ($(L2_SELFTEST))"; exit 1; \
	else echo "pass  l2-bench-selftest: resets, axi, cd_loop and ctrl_reset fail at two lanes without the patch"; fi
