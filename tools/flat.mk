# Flat timing of cpe_top over the routed partition, in laypnr

FLAT_THREADS ?= 8
FLAT_WORK := $(BUILD)/flat_timing
FLAT_RUNS := ss_func ss_shift ff_func ff_shift
FLAT_REPORTS := $(foreach run,$(FLAT_RUNS),$(FLAT_WORK)/$(run).rpt)
FLAT_SPEFS := $(BUILD)/cpe_part/8_finish.spef $(BUILD)/cpe_top/8_finish.spef
FLAT_NETLISTS := $(BUILD)/cpe_part/8_finish.v $(BUILD)/cpe_top/8_finish.v
FLAT_TOP_LOG := $(wildcard $(BUILD)/cpe_top/7_route.log)
FLAT_CHECK = $(PYTHON) scripts/check_flat_timing.py $(if $(FLAT_TOP_LOG),--top-log $(FLAT_TOP_LOG))

# Each finished level's netlist stands for its database here, since no rule remakes a netlist. A folder that
# holds copies of the finished levels is then timed as it is and never rebuilt from earlier stages.

# Extracted wires of each finished level
# The top reads the partition's routed Liberty view as its routing did. The view is read, not made, here.
$(BUILD)/cpe_part/8_finish.spef: flow/common/spef.tcl $(BUILD)/cpe_part/8_finish.v
	$(call timed,$(BUILD)/cpe_part/spef.log,env KIT_DIR=$(KIT_DIR) BUILD_DIR=$(BUILD)/cpe_part \
		THREADS=$(FLAT_THREADS) $(LAYPNR) -exit $<)

$(BUILD)/cpe_top/8_finish.spef: flow/common/spef.tcl $(BUILD)/cpe_top/8_finish.v
	$(call timed,$(BUILD)/cpe_top/spef.log,env KIT_DIR=$(KIT_DIR) BUILD_DIR=$(BUILD)/cpe_top \
		PART_LIB=$(PART_LIB) THREADS=$(FLAT_THREADS) $(LAYPNR) -exit $<)

# One timing session of a corner and a constraints file
# $(1): corner, $(2): mode, $(3): constraints, $(4): report
define flat_session
	@rm -f $(4)
	$(call timed,$(4:.rpt=.log),env KIT_DIR=$(KIT_DIR) CORNER=$(1) MODE=$(2) SDC=$(3) \
		PART_DIR=$(BUILD)/cpe_part TOP_DIR=$(BUILD)/cpe_top REPORT=$(4) THREADS=$(FLAT_THREADS) \
		$(LAYPNR) -exit flow/common/flat_timing.tcl)
endef

FLAT_INPUTS := flow/common/flat_timing.tcl $(FLAT_SPEFS) $(FLAT_NETLISTS)

$(FLAT_WORK)/ss_%.rpt: constraints/cpe_top.%.sdc $(FLAT_INPUTS)
	$(call flat_session,SS,$*,$<,$@)

$(FLAT_WORK)/ff_%.rpt: constraints/cpe_top.%.sdc $(FLAT_INPUTS)
	$(call flat_session,FF,$*,$<,$@)

.PHONY: flat-timing flat-timing-selftest

# Sessions one at a time, each with its own threads
.NOTPARALLEL: flat-timing flat-timing-selftest

flat-timing: $(FLAT_SPEFS) $(FLAT_REPORTS)
	$(FLAT_CHECK) $(FLAT_REPORTS)

# Show that the check fails on each bad input
# $(1): report, $(2): text that the check's failure must hold
define flat_expect_fail
	@if $(FLAT_CHECK) $(1) > $(1:.rpt=.check); then \
		echo "flat-timing-selftest: FAIL the check passes $(1)"; exit 1; fi
	@grep -q "$(2)" $(1:.rpt=.check) || { \
		echo "flat-timing-selftest: FAIL the check refuses $(1) for another reason"; tail -3 $(1:.rpt=.check); exit 1; }
	@echo "flat-timing-selftest: PASS the check refuses $(notdir $(1)): $$(grep -m1 "$(2)" $(1:.rpt=.check) | sed 's/^ *//')"
endef

FLAT_BAD := $(FLAT_WORK)/selftest

flat-timing-selftest: $(FLAT_SPEFS) $(FLAT_WORK)/ss_func.rpt
	@mkdir -p $(FLAT_BAD)
	$(call flat_session,SS,func,tests/cases/flat_bad_setup.func.sdc,$(FLAT_BAD)/ss_setup.rpt)
	$(call flat_expect_fail,$(FLAT_BAD)/ss_setup.rpt,FAIL setup: WNS -)
	$(call flat_session,FF,func,tests/cases/flat_bad_hold.func.sdc,$(FLAT_BAD)/ff_hold.rpt)
	$(call flat_expect_fail,$(FLAT_BAD)/ff_hold.rpt,FAIL hold: WNS -)
	$(call flat_session,SS,func,tests/cases/flat_bad_open.func.sdc,$(FLAT_BAD)/ss_open.rpt)
	$(call flat_expect_fail,$(FLAT_BAD)/ss_open.rpt,FAIL unconstrained endpoints: [1-9])
	sed '/^\[pairs\]/,$$d' $(FLAT_WORK)/ss_func.rpt > $(FLAT_BAD)/ss_cut.rpt
	$(call flat_expect_fail,$(FLAT_BAD)/ss_cut.rpt,section \[pairs\] is missing)
	sed 's/^setup worst: .*/setup worst: unknown/' $(FLAT_WORK)/ss_func.rpt > $(FLAT_BAD)/ss_garbled.rpt
	$(call flat_expect_fail,$(FLAT_BAD)/ss_garbled.rpt,setup worst: 'unknown' is no number)
	@echo "flat-timing-selftest: every bad input fails the check"
