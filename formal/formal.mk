# Formal checks of the RTL

.PHONY: solve-gates solve-gates-selftest

SOLVE_GATES := $(BUILD)/solve-gates
SOLVE_GATES_BAD := $(BUILD)/solve-gates-selftest
SOLVE_GATES_FILES := formal/solve_gates.sh formal/solve_gates.sv formal/icg.sv rtl/top_solve.sv rtl/const_mult.sv \
	rtl/fast_loop.sv rtl/clock_gate.sv rtl/cpe_pkg.sv

# Prove that each gated stage of the solve is read only where it equals the stage with its gate open
solve-gates: $(SOLVE_GATES_FILES)
	@bash formal/solve_gates.sh rtl/top_solve.sv $(SOLVE_GATES)

# Show that the check fails on a copy whose result gate opens on the inverted valid
# A bounded run to 12 steps (six clock cycles) reaches the first result that the fault leaves stale.
solve-gates-selftest: $(SOLVE_GATES_FILES)
	@rm -rf $(SOLVE_GATES_BAD)
	@mkdir -p $(SOLVE_GATES_BAD)
	@sed 's/(valid_line\[1\]),$$/(!valid_line[1]),/' rtl/top_solve.sv > $(SOLVE_GATES_BAD)/top_solve.sv
	@test "$$(diff rtl/top_solve.sv $(SOLVE_GATES_BAD)/top_solve.sv | grep -c '^>')" = 1 \
		|| { echo "solve-gates-selftest: FAIL, the result gate's enable is not in rtl/top_solve.sv once"; exit 1; }
	@echo "solve-gates-selftest: the result gate opens on !valid_line[1] in $(SOLVE_GATES_BAD)/top_solve.sv"
	@if MODE=bmc DEPTH=12 bash formal/solve_gates.sh $(SOLVE_GATES_BAD)/top_solve.sv $(SOLVE_GATES_BAD)/work \
		> $(SOLVE_GATES_BAD)/check.log 2>&1; then \
		echo "solve-gates-selftest: FAIL, the damaged copy passes"; exit 1; fi
	@grep -h -E 'Assert failed|FAIL' $(SOLVE_GATES_BAD)/check.log
	@if grep -q 'FAIL, a property fails' $(SOLVE_GATES_BAD)/check.log; then \
		echo "solve-gates-selftest: PASS, the damaged copy fails a property"; \
	else echo "solve-gates-selftest: FAIL, the damaged copy did not fail a property"; exit 1; fi
