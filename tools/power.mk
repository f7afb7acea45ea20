# Power reports of the layout stages

POWER_WORK := $(BUILD)/power
POWER_REPORTS ?= $(BUILD)
POWER_THREADS ?= 4
POWER_LEVELS := cpe_part cpe_top
POWER_STAGES := 4_place 5_vt 6_cts 7_route 7_eco 8_finish
STAGE ?= 8_finish

# Stages of the top reported over the partition's netlist and extraction, which need the top's netlist beside them
POWER_TOP_FLAT ?= 8_finish

# Bench period of the grade, in ns
POWER_PERIOD_NS := $(if $(CPE_CLK_PERIOD_PS),$(shell awk 'BEGIN {printf "%.3f", $(CPE_CLK_PERIOD_PS) / 1000}'),$(BENCH_PERIOD_NS))

# Scopes that each level's run dumps, one level deep, and the one its report follows
# The top's run also dumps the partitions' ports, whose moves the partition's timing view cannot give.
power_empty :=
power_space := $(power_empty) $(power_empty)
power_comma := ,
POWER_DUMP_cpe_part := cpe_tb.dut.u_part0
POWER_DUMP_cpe_top := cpe_tb.dut cpe_tb.dut.u_part0 cpe_tb.dut.u_part1 cpe_tb.dut.u_part2 cpe_tb.dut.u_part3
POWER_SCOPE_cpe_part := cpe_tb/dut/u_part0
POWER_SCOPE_cpe_top := cpe_tb/dut
POWER_DEFINE_cpe_part := POWER_SCOPES=$(subst $(power_space),$(power_comma),$(POWER_DUMP_cpe_part))
POWER_DEFINE_cpe_top := POWER_SCOPES=$(subst $(power_space),$(power_comma),$(POWER_DUMP_cpe_top))

# Sources of each level's run
# A grade whose top has sources of its own runs the top on the patched copy, with the patched bench and case.
POWER_SOURCE_cpe_part :=
POWER_SOURCE_cpe_top := $(if $(GRADE_TOP_RTL),$(ECO1_SRC)/)
# A grade's settings may name each level's workload case (GRADE_POWER_CASE_cpe_part, GRADE_POWER_CASE_cpe_top), as the
# two-lane derivative does. The locked bench reads a case under tests/cases, the patched one a path.
POWER_CASE_cpe_part := $(or $(GRADE_POWER_CASE_cpe_part),workload)
POWER_CASE_cpe_top := $(or $(GRADE_POWER_CASE_cpe_top),$(if $(GRADE_TOP_RTL),$(ECO1_SRC)/tests/cases/workload,workload))
POWER_INPUTS_cpe_part := $(BENCH_FILES)
POWER_INPUTS_cpe_top := $(if $(GRADE_TOP_RTL),$(ECO1_SRC)/patched.stamp,$(BENCH_FILES))

POWER_VCDS := $(foreach level,$(POWER_LEVELS),$(POWER_WORK)/workload_$(level).vcd)

.PHONY: power-vcd power-part power-top power-report-selftest power-layouts

# Run the workload and dump the ports
# The dump goes to a side file until the run has passed, so that a failed run leaves no VCD behind.
$(POWER_WORK)/workload_cpe_part.vcd: $(POWER_INPUTS_cpe_part)
$(POWER_WORK)/workload_cpe_top.vcd: $(POWER_INPUTS_cpe_top)

$(POWER_VCDS): $(POWER_WORK)/workload_%.vcd: tools/power_dump.sv
	@rm -f $@.part
	$(call timed,$(POWER_WORK)/workload_$*.log,$(POPPY) sim --timescale 1ns/1ps --top $(BENCH_TOP) --top power_dump \
		--cache $(POWER_WORK)/cache_$* --seed 1 --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
		-D '$(POWER_DEFINE_$*)' $(addprefix -D ,$(RTL_DEFINES)) $(addprefix $(POWER_SOURCE_$*),$(BENCH_FILES)) tools/power_dump.sv \
		+case=$(POWER_CASE_$*) +period_ns=$(POWER_PERIOD_NS) +power_vcd=$@.part)
	@status=0; if $(call bench_verdict,$(POWER_WORK)/workload_$*.log) && test -s $@.part; then mv $@.part $@; \
	else echo "power: FAIL the workload of $* did not pass ($(POWER_WORK)/workload_$*.log)"; rm -f $@.part; exit 1; fi
	@echo "power: $(notdir $@), $$(du -m $@ | cut -f1) MB, BENCH PASS"

power-vcd: $(POWER_VCDS)

# Layout files that each report reads
# $(1): level, $(2): stage
power_files = $(sort $(BUILD)/$(1)/$(2).odb $(if $(filter 8_finish,$(2)),$(BUILD)/$(1)/8_finish.spef,$(wildcard \
	$(BUILD)/$(1)/$(2).spef)) $(if $(filter cpe_top,$(1)),$(if \
	$(filter $(2),$(POWER_TOP_FLAT)),$(BUILD)/cpe_top/$(2).v $(BUILD)/cpe_top/$(2).spef $(BUILD)/cpe_part/8_finish.v \
	$(BUILD)/cpe_part/8_finish.spef,$(PART_ROUTED)/cpe_part_tt.lib)))

# Settings of one report
# $(1): level, $(2): stage
power_env = KIT_DIR=$(KIT_DIR) BUILD_DIR=$(BUILD)/$(1) LEVEL=$(1) STAGE=$(2) SDC=constraints/$(1).func.sdc \
	POWER_VCD=$(POWER_WORK)/workload_$(1).vcd POWER_SCOPE=$(POWER_SCOPE_$(1)) POWER_DIR=$(POWER_REPORTS)/$(1) \
	THREADS=$(POWER_THREADS) $(if $(filter cpe_top,$(1)),$(if $(filter $(2),$(POWER_TOP_FLAT)),\
	PART_NETLIST=$(BUILD)/cpe_part/8_finish.v PART_SPEF=$(BUILD)/cpe_part/8_finish.spef,\
	PART_LIB=$(PART_ROUTED)/cpe_part_tt.lib))

# Depend on a layout file only when it is missing, so that its own rule makes it
# The checkout's scripts are newer than any build, and a plain prerequisite would rerun the flow up to the stage.
# A stamp of the files' times stands for them instead, and changes only when one of them does.
power_missing = $(foreach file,$(1),$(if $(wildcard $(file)),,$(file)))

POWER_LAYOUTS := $(foreach level,$(POWER_LEVELS),$(foreach stage,$(POWER_STAGES),$(POWER_WORK)/$(level)/$(stage).layout))
POWER_RPTS := $(foreach level,$(POWER_LEVELS),$(foreach stage,$(POWER_STAGES),$(POWER_REPORTS)/$(level)/$(stage)_power.rpt))

power-layouts:

$(foreach level,$(POWER_LEVELS),$(foreach stage,$(POWER_STAGES),$(eval \
	$(POWER_WORK)/$(level)/$(stage).layout: $(call power_missing,$(call power_files,$(level),$(stage))))))

$(POWER_LAYOUTS): $(POWER_WORK)/%.layout: power-layouts
	@mkdir -p $(@D)
	@ls -l --time-style=full-iso $(call power_files,$(*D),$(*F)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "power: $(*D) $(*F) taken from $(BUILD)"; fi

# Report one stage
$(foreach level,$(POWER_LEVELS),$(eval \
	$(filter $(POWER_REPORTS)/$(level)/%,$(POWER_RPTS)): $(POWER_WORK)/workload_$(level).vcd constraints/$(level).func.sdc))

$(POWER_RPTS): $(POWER_REPORTS)/%_power.rpt: tools/power_report.tcl $(POWER_WORK)/%.layout
	$(call timed,$(POWER_REPORTS)/$*_power.log,env $(call power_env,$(*D),$(*F)) $(LAYPNR) -exit tools/power_report.tcl)

power-part: $(POWER_REPORTS)/cpe_part/$(STAGE)_power.rpt
	@grep -h '^power cpe_part $(STAGE):' $<

power-top: $(POWER_REPORTS)/cpe_top/$(STAGE)_power.rpt
	@grep -h '^power cpe_top $(STAGE):' $<

# Show that the report stops on a test that gives none of the ports, and on one in which nothing but the clock moves
# $(1): case, $(2): VCD, $(3): scope, $(4): text of the expected failure
POWER_SELFTEST := $(POWER_WORK)/selftest

define power_expect_fail
	@if env $(call power_env,cpe_part,5_vt) POWER_VCD=$(2) POWER_SCOPE=$(3) POWER_DIR=$(POWER_SELFTEST)/$(1) \
		$(LAYPNR) -exit tools/power_report.tcl > $(POWER_SELFTEST)/$(1).log 2>&1; then \
		echo "power-report-selftest: FAIL the report passes $(1) ($(POWER_SELFTEST)/$(1).log)"; exit 1; fi
	@grep -q "^power: FAIL .*$(4)" $(POWER_SELFTEST)/$(1).log || { \
		echo "power-report-selftest: FAIL the report stops on $(1) for another reason"; tail -3 $(POWER_SELFTEST)/$(1).log; exit 1; }
	@echo "power-report-selftest: PASS $(1): $$(grep -m1 '^power: FAIL' $(POWER_SELFTEST)/$(1).log | sed 's/^power: FAIL //')"
endef

$(POWER_SELFTEST)/still.vcd: $(POWER_WORK)/workload_cpe_part.vcd
	@mkdir -p $(@D)
	awk '/^\$$var/ && $$5 == "clk" {clock = $$4} /^#/ {count++} count < 2 || /^#/ || $$0 == "0" clock || $$0 == "1" clock {print}' \
		$< > $@

power-report-selftest: $(POWER_WORK)/workload_cpe_part.vcd $(POWER_SELFTEST)/still.vcd $(POWER_WORK)/cpe_part/5_vt.layout
	$(call power_expect_fail,scope,$(POWER_WORK)/workload_cpe_part.vcd,cpe_tb,names none of the)
	$(call power_expect_fail,still,$(POWER_SELFTEST)/still.vcd,$(POWER_SCOPE_cpe_part),nets move in the test)

# Synthesis and layout of a grade that prices the workload's power read the port dump and the hook
ifneq ($(POWER_HOOK),)
$(BUILD)/cpe_part/synth.v: $(POWER_WORK)/workload_cpe_part.vcd
$(BUILD)/cpe_top/synth.v: $(POWER_WORK)/workload_cpe_top.vcd
$(foreach level,$(POWER_LEVELS),$(BUILD)/$(level)/4_place.odb $(BUILD)/$(level)/6_cts.odb $(BUILD)/$(level)/7_route.odb): \
	$(POWER_HOOK)
endif
