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

# Gate-level runs of the patched bench on the change's routed netlist
# The top's netlist and the partition's routed netlist run in Poppy from X, with the kit's cell models less their
# specify blocks, and the project's models of the SRAM and the clock gate. Flop outputs wait a clock-to-Q time,
# so that a flop on an early clock leaf does not race its neighbour on a later one.
POPPY ?= poppy
ECO1_GATE ?= $(ECO1)/gate
ECO1_GATE_TOP ?= $(ECO1)/cpe_top/cpe_top_eco1.v
ECO1_GATE_PART ?= $(BUILD)/cpe_part/8_finish.v
ECO1_GATE_RUNS ?= $(BENCH_RUNS) test=ctrl_reset test=settle_first_block
ECO1_GATE_KIT ?= $(FLOW_HOME)/platforms/asap7
ECO1_GATE_SIM = $(POPPY) sim --timescale 1ns/1ps --top $(BENCH_TOP) -nospecify --seed 1 --build-threads 4 --threads 4 \
	$(addprefix -D,$(RTL_DEFINES))
ECO1_GATE_BENCH = $(addprefix $(ECO1_SRC)/,rtl/cpe_pkg.sv $(sort $(wildcard tb/models/*.sv)) tb/cpe_tb.sv)

# The release's top, on which the ctrl_reset run must fail with the CTRL errors that the RTL selftest names
ECO1_GATE_SELFTEST_TOP ?= $(BUILD)/cpe_top/8_finish.v
ECO1_GATE_SELFTEST_EXPECT := \
	'CTRL after s_axi_aresetn: 000 reads 00000007, expected 00000005$$' \
	'CTRL after both resets: 000 reads 00000007, expected 00000005$$'

.PHONY: eco1-gate-sim eco1-gate-selftest

# Write the cell models and the file list of one netlist pair
# $(1): work folder, $(2): top netlist
define eco1_gate_files
	@mkdir -p $(1)
	$(PYTHON) scripts/gate_models.py --kit $(ECO1_GATE_KIT) --netlist $(2) --netlist $(ECO1_GATE_PART) \
		-o $(1)/cells.v
	@printf '%s\n' $(abspath $(1)/cells.v $(ECO1_GATE_PART) $(2) $(ECO1_GATE_BENCH)) > $(1)/sources.f
endef

# Run every run of the patched bench on the change's netlist, in the patched copy, whose cases it reads;
# a run passes as on the RTL
eco1-gate-sim: $(ECO1_SRC)/patched.stamp
	$(call eco1_gate_files,$(ECO1_GATE),$(ECO1_GATE_TOP))
	@failed=""; \
	for run in $(ECO1_GATE_RUNS); do \
	  log=$(ECO1_GATE)/$$run.log; \
	  start=$$(date +%s); \
	  (cd $(ECO1_SRC) && $(ECO1_GATE_SIM) --cache $(abspath $(ECO1_GATE))/cache -f $(abspath $(ECO1_GATE))/sources.f \
	    +$$run +gate_netlist +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if $(call bench_verdict,$$log); then echo "pass  gate-level $$run on $(ECO1_GATE_TOP)  ($$seconds s)"; \
	  else echo "FAIL  gate-level $$run on $(ECO1_GATE_TOP)  ($$seconds s, $$log)"; failed="$$failed $$run"; fi; \
	done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

# Show that the ctrl_reset run fails on release 1.0's routed top with its CTRL errors
eco1-gate-selftest: $(ECO1_SRC)/patched.stamp
	$(call eco1_gate_files,$(ECO1_GATE)/release,$(ECO1_GATE_SELFTEST_TOP))
	@log=$(ECO1_GATE)/release/ctrl_reset.log; \
	$(ECO1_GATE_SIM) --cache $(ECO1_GATE)/release/cache -f $(ECO1_GATE)/release/sources.f +test=ctrl_reset +gate_netlist \
	  +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	missing=0; \
	for pattern in $(ECO1_GATE_SELFTEST_EXPECT); do \
	  if grep -Eq "^ERROR .*$$pattern" $$log; then echo "  expected and seen: $$pattern"; \
	  else echo "  expected, not seen: $$pattern"; missing=1; fi; \
	done; \
	if $(call bench_verdict,$$log); then echo "FAIL  eco1-gate-selftest: ctrl_reset passed on $(ECO1_GATE_SELFTEST_TOP) ($$log)"; exit 1; \
	elif test $$missing -ne 0; then echo "FAIL  eco1-gate-selftest: expected errors missing ($$log)"; exit 1; \
	else echo "pass  eco1-gate-selftest: ctrl_reset fails on release 1.0's routed top with the expected errors"; fi
