# Scan shift simulation in Poppy

POPPY ?= poppy
SCAN_KIT ?= $(FLOW_HOME)/platforms/asap7
SCAN_WORK ?= $(BUILD)/scansim
SCAN_SEED ?= 1

# Per-level netlists and options
SCAN_NETLIST_cpe_part := $(BUILD)/cpe_part/8_finish.v
SCAN_NETLIST_cpe_top := $(BUILD)/cpe_top/8_finish.v
SCAN_STUBS_cpe_top := --part-netlist $(SCAN_NETLIST_cpe_part)
SCAN_DOMAINS_cpe_top := --domains 40=axi_clk

# Placement logs, whose chain counts from scan insertion the traced chains must match
SCAN_PLACE_LOG_cpe_part := $(BUILD)/cpe_part/4_place.log
SCAN_PLACE_LOG_cpe_top := $(BUILD)/cpe_top/4_place.log
SCAN_LOGS_cpe_part := --place-log $(SCAN_PLACE_LOG_cpe_part)
SCAN_LOGS_cpe_top := --place-log $(SCAN_PLACE_LOG_cpe_top) --part-place-log $(SCAN_PLACE_LOG_cpe_part)

# The top's placement log without chain 40, for each grade's chain lengths
SCAN_TOP_BAD_LOG := tests/cases/scan_place_top_bad$(GRADE_SUFFIX).log

# The partition's placement log with chain 5 one flop short, the derivative's for its own chain lengths
SCAN_PART_BAD_LOG := $(firstword $(wildcard tests/cases/scan_place_bad$(GRADE_SUFFIX).log) tests/cases/scan_place_bad.log)
SCAN_PART_BAD_COUNT := $(shell sed -n 's/^scan: chain 5 has \([0-9]*\) flops$$/\1/p' $(SCAN_PART_BAD_LOG))

# Failures that the netlist checks must give on each bad case, as the whole of the FAIL line
SCAN_EXPECT_count_part = 1 of [0-9]+ chains differ from the placement log $(SCAN_PART_BAD_LOG): chain 5 traced [0-9]+, logged $(SCAN_PART_BAD_COUNT)
SCAN_EXPECT_count_top = 1 of [0-9]+ chains differ from the placement log $(SCAN_TOP_BAD_LOG): chain 40 has [0-9]+ flops of its own and no count in the log
SCAN_EXPECT_clock_small = 3 of 7 clock pins on the chains are off their chain's clock \(1 from another port, 1 from more than one port, 1 from no port\), first chain 1 flop axi_on_clk reaches clk, not axi_clk
SCAN_EXPECT_reclock_top = 1 of [0-9]+ clock pins on the chains are off their chain's clock \(1 from another port\), first chain 40 flop .* reaches clk, not axi_clk

# Poppy compiles and runs in one call, in four states, and exits 1 on the bench's $fatal.
# The cell models' specify blocks are left out, since the bench shifts at 10 ns with no timing annotated.
# No cache is kept, because a level compiles in about a second and each broken copy would add 100 MB.
SCAN_SIM = $(POPPY) sim --top scan_tb -nospecify --timescale 1ns/10ps --build-threads 4 --threads 4 --seed $(SCAN_SEED)

.PHONY: scan-sim scan-sim-part scan-sim-top scan-sim-selftest scan-sim-selftest-part scan-sim-selftest-top

# Run the levels one after the other, so that a parallel make stays within the simulator's four threads
.NOTPARALLEL: scan-sim scan-sim-selftest

# Trace, simulate and judge one level's chains
# $(1): level, $(2): work folder, $(3): netlist options, $(4): judge options
define scan_level
	$(PYTHON) scripts/scan_shift.py prepare --level $(1) --kit $(SCAN_KIT) --work $(2) \
		$(SCAN_STUBS_$(1)) $(SCAN_DOMAINS_$(1)) $(SCAN_LOGS_$(1)) $(3)
	@echo "scan-sim $(1): simulating in $(2)"
	@set -o pipefail; $(SCAN_SIM) -f $(2)/sources.f +table=$(2)/chains.txt +seed=$(SCAN_SEED) \
		2>&1 | tee $(2)/sim.log; status=$$?; \
	$(PYTHON) scripts/scan_shift.py judge --level $(1) --work $(2) --log $(2)/sim.log --status $$status $(4)
endef

# Break one chain of a level's netlist, see its own trace refuse it, and simulate it against the good netlist's chains
# $(1): level, $(2): chain, $(3): swap or cut
define scan_broken
	$(PYTHON) scripts/break_chain.py --netlist $(SCAN_NETLIST_$(1)) $(SCAN_STUBS_$(1)) --kit $(SCAN_KIT) \
		--chain $(2) --mode $(3) -o $(SCAN_WORK)/bad/$(1)_$(3).v
	@if $(PYTHON) scripts/scan_shift.py prepare --level $(1) --kit $(SCAN_KIT) --work $(SCAN_WORK)/bad/$(1)_$(3)_trace \
		$(SCAN_STUBS_$(1)) $(SCAN_DOMAINS_$(1)) $(SCAN_LOGS_$(1)) --netlist $(SCAN_WORK)/bad/$(1)_$(3).v \
		> $(SCAN_WORK)/bad/$(1)_$(3)_trace.log; then \
		echo "scan-sim-selftest $(1): FAIL the trace passes the netlist whose chain $(2) is broken"; exit 1; fi; \
	grep -Eq "FAIL (chain $(2) is cut|[0-9]+ scan flops on no chain)" $(SCAN_WORK)/bad/$(1)_$(3)_trace.log \
		|| { echo "scan-sim-selftest $(1): FAIL the trace refuses the broken netlist for another reason"; exit 1; }; \
	echo "scan-sim-selftest $(1): PASS the trace refuses it: $$(tail -1 $(SCAN_WORK)/bad/$(1)_$(3)_trace.log | sed 's/^.*FAIL //')"
	$(call scan_level,$(1),$(SCAN_WORK)/bad/$(1)_$(3),--netlist $(SCAN_WORK)/bad/$(1)_$(3).v \
		--reference $(SCAN_NETLIST_$(1)),--expect-fail $(2))
endef

# See the netlist checks refuse a bad case with the failure that SCAN_EXPECT_ names
# $(1): level, $(2): case, $(3): options of the trace
define scan_refused
	@mkdir -p $(SCAN_WORK)/bad
	@if $(PYTHON) scripts/scan_shift.py prepare --level $(1) --kit $(SCAN_KIT) --work $(SCAN_WORK)/bad/$(2) $(3) \
		> $(SCAN_WORK)/bad/$(2).log; then \
		echo "scan-sim-selftest $(1): FAIL the netlist checks pass the $(2) case"; exit 1; fi; \
	grep -Eqx "scan-sim $(1): FAIL $(SCAN_EXPECT_$(2))" $(SCAN_WORK)/bad/$(2).log \
		|| { echo "scan-sim-selftest $(1): FAIL the netlist checks refuse the $(2) case for another reason:"; \
			tail -1 $(SCAN_WORK)/bad/$(2).log; exit 1; }; \
	echo "scan-sim-selftest $(1): PASS the $(2) case is refused: $$(sed -n 's/^scan-sim $(1): FAIL //p' $(SCAN_WORK)/bad/$(2).log)"
endef

scan-sim: scan-sim-part scan-sim-top

scan-sim-part:
	$(call scan_level,cpe_part,$(SCAN_WORK)/cpe_part,--netlist $(SCAN_NETLIST_cpe_part))

scan-sim-top:
	$(call scan_level,cpe_top,$(SCAN_WORK)/cpe_top,--netlist $(SCAN_NETLIST_cpe_top))

scan-sim-selftest: scan-sim-selftest-part scan-sim-selftest-top

scan-sim-selftest-part:
	$(call scan_refused,cpe_part,count_part,--netlist $(SCAN_NETLIST_cpe_part) --place-log $(SCAN_PART_BAD_LOG))
	$(call scan_broken,cpe_part,5,swap)
	$(call scan_broken,cpe_part,2,cut)

scan-sim-selftest-top:
	$(call scan_refused,cpe_top,count_top,$(SCAN_STUBS_cpe_top) $(SCAN_DOMAINS_cpe_top) --netlist $(SCAN_NETLIST_cpe_top) \
		--place-log $(SCAN_TOP_BAD_LOG) --part-place-log $(SCAN_PLACE_LOG_cpe_part))
	$(call scan_refused,cpe_top,clock_small,--domains 1=axi_clk --netlist tests/cases/scan_clock_bad.v \
		--place-log tests/cases/scan_clock_bad.log)
	$(PYTHON) scripts/break_chain.py --netlist $(SCAN_NETLIST_cpe_top) $(SCAN_STUBS_cpe_top) --kit $(SCAN_KIT) \
		--chain 40 --mode reclock --clock-from 32 -o $(SCAN_WORK)/bad/cpe_top_reclock.v
	$(call scan_refused,cpe_top,reclock_top,$(SCAN_STUBS_cpe_top) $(SCAN_DOMAINS_cpe_top) $(SCAN_LOGS_cpe_top) \
		--netlist $(SCAN_WORK)/bad/cpe_top_reclock.v)
	$(call scan_broken,cpe_top,36,swap)
	$(call scan_broken,cpe_top,40,cut)
