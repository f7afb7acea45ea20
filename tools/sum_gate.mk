# Sum gate clock test

# The partition runs in Poppy with the grade's RTL macros and the project's models of the clock gate and SRAM.
SUM_GATE_OUT ?= $(BUILD)/sum-gate
SUM_GATE_TB := tests/sum_gate_watch.sv tests/sum_gate_tb.sv
SUM_GATE_RTL := rtl/cpe_pkg.sv $(filter-out rtl/cpe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SUM_GATE_MODELS := $(sort $(wildcard tb/models/*.sv))
SUM_GATE_PERIOD_NS := $(if $(CPE_CLK_PERIOD_PS),$(shell awk 'BEGIN {printf "%.3f", $(CPE_CLK_PERIOD_PS) / 1000}'),$(BENCH_PERIOD_NS))
SUM_GATE_SIM = $(POPPY) sim --timescale 1ns/1ps --top sum_gate_tb --seed 1 --build-threads 3 \
	$(addprefix -D ,$(RTL_DEFINES))

# The selftest's mutant inverts the clock at the ICG of lane 2's Y sum gate, as sign-off's mutant draw does
SUM_GATE_PATCH := tests/cases/sum_gate_clock_inverted.patch
SUM_GATE_MUTANT := $(SUM_GATE_OUT)/mutant
SUM_GATE_MUTANT_RTL := $(patsubst rtl/%,$(SUM_GATE_MUTANT)/rtl/%,$(SUM_GATE_RTL))
SUM_GATE_MUTANT_EXPECT := \
	'^ERROR lane 2 Y at .*: gated clock rose .* after the last rising edge of clk, with clk at 0$$' \
	'^ERROR lane 2 Y at .*: sums changed .* after the last rising edge of clk$$'

.PHONY: sum-gate-test sum-gate-selftest

# Stop where the grade's RTL has no sum gates
# $(1): target
define sum_gate_grade
	@if [ -z "$(filter CPE_GATED_CLOCKS,$(RTL_DEFINES))" ]; then \
	  echo "FAIL  $(1): GRADE=$(GRADE) builds no sum gates (RTL_DEFINES lacks CPE_GATED_CLOCKS)"; exit 1; \
	fi
endef

# Run the test on the sources; it passes as a bench run does
sum-gate-test:
	$(call sum_gate_grade,sum-gate-test)
	@mkdir -p $(SUM_GATE_OUT)
	@log=$(SUM_GATE_OUT)/sum-gate.log; \
	echo "sum-gate-test: GRADE=$(GRADE), $(RTL_DEFINES), clk period $(SUM_GATE_PERIOD_NS) ns"; \
	start=$$(date +%s.%N); \
	$(SUM_GATE_SIM) --cache $(SUM_GATE_OUT)/cache $(SUM_GATE_RTL) $(SUM_GATE_MODELS) $(SUM_GATE_TB) \
	  +period_ns=$(SUM_GATE_PERIOD_NS) > $$log 2>&1; status=$$?; \
	seconds=$$(echo "scale=2; ($$(date +%s.%N) - $$start) / 1" | bc); \
	grep -E '^sum-gate: (lane|[0-9]+ edges)' $$log | sed 's/^/  /'; \
	if $(call bench_verdict,$$log); then echo "pass  sum-gate-test ($$seconds s)"; \
	else echo "FAIL  sum-gate-test ($$seconds s, $$log)"; exit 1; fi

# Run the test on a copy of the sources with the mutant, where only lane 2's Y gate and sums may fail
sum-gate-selftest:
	$(call sum_gate_grade,sum-gate-selftest)
	@if [ -n "$(filter CPE_LANES_2,$(RTL_DEFINES))" ]; then \
	  echo "FAIL  sum-gate-selftest: the mutant's lane 2 does not exist at GRADE=$(GRADE)"; exit 1; \
	fi
	@rm -rf $(SUM_GATE_MUTANT)
	@mkdir -p $(SUM_GATE_MUTANT)
	@cp -r rtl $(SUM_GATE_MUTANT)/
	@echo "sum-gate-selftest: applying $(SUM_GATE_PATCH) to $(SUM_GATE_MUTANT)/rtl"
	@patch -p1 -s -N -d $(SUM_GATE_MUTANT) < $(SUM_GATE_PATCH) \
		|| { echo "FAIL  sum-gate-selftest: the patch does not apply to rtl/"; exit 1; }
	@log=$(SUM_GATE_MUTANT)/sum-gate.log; \
	start=$$(date +%s.%N); \
	$(SUM_GATE_SIM) --cache $(SUM_GATE_MUTANT)/cache $(SUM_GATE_MUTANT_RTL) $(SUM_GATE_MODELS) $(SUM_GATE_TB) \
	  +period_ns=$(SUM_GATE_PERIOD_NS) > $$log 2>&1; status=$$?; \
	seconds=$$(echo "scale=2; ($$(date +%s.%N) - $$start) / 1" | bc); \
	echo "sum-gate-selftest: the run printed $$(grep -c '^ERROR' $$log) error lines, of which the first four:"; \
	grep -m 4 '^ERROR' $$log | sed 's/^/  /'; \
	grep -E '^sum-gate: lane 2 Y|^sum-gate: [0-9]+ edges|^BENCH' $$log | sed 's/^/  /'; \
	missing=0; \
	for pattern in $(SUM_GATE_MUTANT_EXPECT); do \
	  if ! grep -Eq "$$pattern" $$log; then echo "  expected, not seen: $$pattern"; missing=1; fi; \
	done; \
	if $(call bench_verdict,$$log); then echo "FAIL  sum-gate-selftest: the test passed on the mutant ($$log)"; exit 1; \
	elif test $$missing -ne 0; then echo "FAIL  sum-gate-selftest: expected errors missing ($$log)"; exit 1; \
	elif grep '^ERROR' $$log | grep -qv '^ERROR lane 2 Y '; then \
	  echo "FAIL  sum-gate-selftest: errors beside lane 2's Y gate ($$log)"; exit 1; \
	else echo "pass  sum-gate-selftest: the test fails on the mutant at lane 2's Y gate alone ($$seconds s)"; fi
