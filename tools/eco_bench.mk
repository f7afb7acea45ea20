# Engineering change 1 bench checks

ECO1_SELFTEST ?= $(ECO1)/bench-selftest
ECO1_SELFTEST_RTL ?= rtl/cpe_pkg.sv $(filter-out rtl/cpe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ECO1_SELFTEST_BIN = $(abspath $(ECO1_SELFTEST))/verilator/$(BENCH_TOP)

# Lines that the ctrl_reset run must print on release 1.0's RTL
ECO1_SELFTEST_EXPECT := \
	'CTRL after s_axi_aresetn: 000 reads 00000007, expected 00000005$$' \
	'CTRL after both resets: 000 reads 00000007, expected 00000005$$' \
	'dispersion update after partition edge [0-9]+ with SLOW_EN not written$$' \
	'first update after SLOW_EN after partition edge [0-9]+, expected 16799$$'

.PHONY: eco1-bench-selftest eco1-reset-xcheck

# Build the patched bench on release 1.0's RTL and show that the ctrl_reset run fails there
# The value written before rst_n must still read back, so a bench that fails everywhere does not pass.
eco1-bench-selftest: $(ECO1_SRC)/patched.stamp
	@echo "eco1-bench-selftest: building the patched bench on the RTL in $(dir $(firstword $(ECO1_SELFTEST_RTL)))"
	@$(MAKE) --no-print-directory -C $(ECO1_SRC) -f tb/bench.mk BENCH_OUT=$(abspath $(ECO1_SELFTEST)) \
		BENCH_RTL="$(abspath $(ECO1_SELFTEST_RTL))" $(ECO1_SELFTEST_BIN) > $(ECO1_SELFTEST).build.log 2>&1 \
		|| { echo "FAIL  eco1-bench-selftest: bench build failed ($(ECO1_SELFTEST).build.log)"; exit 1; }
	@log=$(ECO1_SELFTEST)/ctrl_reset.log; \
	$(ECO1_SELFTEST_BIN) +test=ctrl_reset +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	echo "eco1-bench-selftest: the run printed:"; \
	grep -E '^ERROR|^BENCH' $$log | sed 's/^/  /'; \
	missing=0; \
	for pattern in $(ECO1_SELFTEST_EXPECT); do \
	  if grep -Eq "^ERROR .*$$pattern" $$log; then echo "  expected and seen: $$pattern"; \
	  else echo "  expected, not seen: $$pattern"; missing=1; fi; \
	done; \
	if $(call bench_verdict,$$log); then echo "FAIL  eco1-bench-selftest: ctrl_reset passed on release 1.0's RTL ($$log)"; exit 1; \
	elif test $$missing -ne 0; then echo "FAIL  eco1-bench-selftest: expected errors missing ($$log)"; exit 1; \
	elif grep -q '^ERROR .*CTRL written before rst_n' $$log; then \
	  echo "FAIL  eco1-bench-selftest: the value kept through rst_n failed too ($$log)"; exit 1; \
	else echo "pass  eco1-bench-selftest: ctrl_reset fails on release 1.0's RTL with the expected errors"; fi

# Run the four-state reset check and its selftest on the patched sources
eco1-reset-xcheck: $(ECO1_SRC)/patched.stamp
	@$(MAKE) --no-print-directory -C $(ECO1_SRC) -f tb/bench.mk reset-xcheck reset-xcheck-selftest
