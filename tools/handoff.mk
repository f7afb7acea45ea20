# Hand-off views of both routed levels, their read-back and manifest

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_THREADS ?= 4
STA ?= sta

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_LEVELS := cpe_part cpe_top

# Layout files that the views come from, and those written beside them
HANDOFF_PART_LAYOUT := $(BUILD)/cpe_part/8_finish.odb $(BUILD)/cpe_part/cpe_part.gds \
	$(BUILD)/cpe_part/routed/cpe_part.lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/cpe_part/routed/cpe_part_$(corner).lib) \
	$(BUILD)/cpe_part/8_finish.spef
HANDOFF_PART_BESIDE := $(BUILD)/cpe_part/8_finish.v $(BUILD)/cpe_part/8_finish_power.v
HANDOFF_TOP_LAYOUT := $(BUILD)/cpe_top/8_finish.odb $(BUILD)/cpe_top/cpe_top.gds $(BUILD)/cpe_top/8_finish.spef
HANDOFF_TOP_BESIDE := $(BUILD)/cpe_top/8_finish.v $(BUILD)/cpe_top/8_finish_power.v $(BUILD)/cpe_top/power_sources.toml

# Deliver the routed DEF of both levels where the build's settings set HANDOFF_DEF to 1
# The grades' hand-off has no DEF, and their layout stamps stay as they were without it.
HANDOFF_DEF ?= 0
ifeq ($(HANDOFF_DEF),1)
HANDOFF_PART_LAYOUT += $(BUILD)/cpe_part/8_finish.def
HANDOFF_TOP_LAYOUT += $(BUILD)/cpe_top/8_finish.def
HANDOFF_DEFS := cpe_part.def cpe_top.def
endif

# Take a layout file that exists as built, and have its own rule make one that is missing
# A checkout's files are newer than any build, so plain prerequisites would rerun the whole flow under a finished
# layout. The level's stamp lists its files' times instead, and changes only when one of them does.
handoff_missing = $(foreach file,$(1),$(if $(wildcard $(file)),,$(file)))

.PHONY: handoff-layouts
handoff-layouts:

# Have a missing netlist wait for the finished database, which writes it
# An existing netlist keeps no rule, as flat timing relies on.
$(foreach level,$(HANDOFF_LEVELS),$(if $(wildcard $(BUILD)/$(level)/8_finish.v),,\
	$(eval $(BUILD)/$(level)/8_finish.v $(BUILD)/$(level)/8_finish_power.v: $(BUILD)/$(level)/8_finish.odb ;)))

$(HANDOFF_WORK)/cpe_part.layout: $(call handoff_missing,$(KIT_STAMP) $(HANDOFF_PART_LAYOUT)) handoff-layouts
	@mkdir -p $(@D)
	@ls -l --time-style=full-iso $(HANDOFF_PART_LAYOUT) $(HANDOFF_PART_BESIDE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: cpe_part layout taken from $(BUILD)"; fi

$(HANDOFF_WORK)/cpe_top.layout: $(call handoff_missing,$(KIT_STAMP) $(HANDOFF_TOP_LAYOUT)) handoff-layouts
	@mkdir -p $(@D)
	@ls -l --time-style=full-iso $(HANDOFF_TOP_LAYOUT) $(HANDOFF_TOP_BESIDE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: cpe_top layout taken from $(BUILD)"; fi

HANDOFF_PART_STAMP := $(HANDOFF_WORK)/cpe_part.layout
HANDOFF_TOP_STAMP := $(HANDOFF_WORK)/cpe_top.layout

# Copy one layout file into the hand-off folder
# $(1): source
define handoff_copy
	@mkdir -p $(@D)
	cp $(1) $@.part
	mv $@.part $@
endef

# GDS
HANDOFF_GDS := cpe_part.gds cpe_top.gds

$(HANDOFF)/cpe_part.gds: $(HANDOFF_PART_STAMP)
	$(call handoff_copy,$(BUILD)/cpe_part/cpe_part.gds)

$(HANDOFF)/cpe_top.gds: $(HANDOFF_TOP_STAMP)
	$(call handoff_copy,$(BUILD)/cpe_top/cpe_top.gds)

# Routed DEF
$(HANDOFF)/cpe_part.def: $(HANDOFF_PART_STAMP)
	$(call handoff_copy,$(BUILD)/cpe_part/8_finish.def)

$(HANDOFF)/cpe_top.def: $(HANDOFF_TOP_STAMP)
	$(call handoff_copy,$(BUILD)/cpe_top/8_finish.def)

# Abstracts: the partition's from its routed views, the top's from its final database
HANDOFF_LEF := cpe_part.lef cpe_top.lef

$(HANDOFF)/cpe_part.lef: $(HANDOFF_PART_STAMP)
	$(call handoff_copy,$(BUILD)/cpe_part/routed/cpe_part.lef)

$(HANDOFF)/cpe_top.lef: flow/cpe_top/abstract.tcl $(HANDOFF_TOP_STAMP)
	@mkdir -p $(@D)
	$(call timed,$(HANDOFF_WORK)/abstract_cpe_top.log,env BUILD_DIR=$(BUILD)/cpe_top THREADS=$(HANDOFF_THREADS) \
		LEF=$@ $(LAYPNR) -exit $<)

# Timing views at each corner, the top's one corner a session over the partition's view of that corner
HANDOFF_LIB := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib))

# The partition's view with its clock-to-output tables timed again at every index point
# laypnr's write_timing_model drops index points from a table and then lifts a late table by its largest shortfall
# between the points that stay, up to 0.66 ps on the grade's corr_ outputs at SS. The layouts keep the view as
# written, so the top builds as before.
$(HANDOFF)/cpe_part_%.lib: flow/cpe_part/view_tables.tcl flow/cpe_part/open.tcl scripts/view_tables.py \
		$(HANDOFF_PART_STAMP)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(PYTHON) scripts/view_tables.py axes --view $(BUILD)/cpe_part/routed/cpe_part_$*.lib \
		--out $(HANDOFF_WORK)/tables_$*.axes
	$(call timed,$(HANDOFF_WORK)/tables_$*.log,env KIT_DIR=$(KIT_DIR) BUILD_DIR=$(BUILD)/cpe_part \
		CORNER=$(shell echo $* | tr a-z A-Z) SDC=constraints/cpe_part.func.sdc WORK_DIR=$(HANDOFF_WORK) \
		AXES=$(HANDOFF_WORK)/tables_$*.axes GRID=$(HANDOFF_WORK)/tables_$*.tsv THREADS=$(HANDOFF_THREADS) \
		$(LAYPNR) -exit $<)
	$(PYTHON) scripts/view_tables.py fill --view $(BUILD)/cpe_part/routed/cpe_part_$*.lib \
		--grid $(HANDOFF_WORK)/tables_$*.tsv --out $@.part
	mv $@.part $@

$(HANDOFF)/cpe_top_%.lib: flow/cpe_top/routed_views.tcl constraints/cpe_top.func.sdc $(HANDOFF_PART_STAMP) $(HANDOFF_TOP_STAMP)
	@mkdir -p $(@D)
	$(call timed,$(HANDOFF_WORK)/views_cpe_top_$*.log,env KIT_DIR=$(KIT_DIR) BUILD_DIR=$(BUILD)/cpe_top \
		PART_ROUTED=$(BUILD)/cpe_part/routed CORNER=$(shell echo $* | tr a-z A-Z) SDC=constraints/cpe_top.func.sdc \
		WORK_DIR=$(HANDOFF_WORK) VIEW=$@ THREADS=$(HANDOFF_THREADS) $(LAYPNR) -exit $<)

# Netlists without physical cells and with supply pins
HANDOFF_NETLIST := $(foreach level,$(HANDOFF_LEVELS),$(level).v $(level)_power.v)

$(HANDOFF)/cpe_part.v: $(HANDOFF_PART_STAMP)
	$(call handoff_copy,$(BUILD)/cpe_part/8_finish.v)

$(HANDOFF)/cpe_part_power.v: $(HANDOFF_PART_STAMP)
	$(call handoff_copy,$(BUILD)/cpe_part/8_finish_power.v)

$(HANDOFF)/cpe_top.v: $(HANDOFF_TOP_STAMP)
	$(call handoff_copy,$(BUILD)/cpe_top/8_finish.v)

$(HANDOFF)/cpe_top_power.v: $(HANDOFF_TOP_STAMP)
	$(call handoff_copy,$(BUILD)/cpe_top/8_finish_power.v)

# Parasitics under each corner's name
# The kit has one set of extraction rules, so every corner gets the same extracted file.
HANDOFF_SPEF := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef))

$(HANDOFF)/cpe_part_%.spef: $(HANDOFF_PART_STAMP)
	$(call handoff_copy,$(BUILD)/cpe_part/8_finish.spef)

$(HANDOFF)/cpe_top_%.spef: $(HANDOFF_TOP_STAMP)
	$(call handoff_copy,$(BUILD)/cpe_top/8_finish.spef)

# Constraints with the port budgets resolved against each level's own trees
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(level).$(mode).sdc))

$(HANDOFF)/cpe_part.%.sdc: flow/common/handoff_sdc.tcl constraints/cpe_part.%.sdc $(HANDOFF_PART_STAMP)
	@mkdir -p $(@D)
	$(call timed,$(HANDOFF_WORK)/sdc_cpe_part_$*.log,env KIT_DIR=$(KIT_DIR) BUILD_DIR=$(BUILD)/cpe_part \
		SDC=constraints/cpe_part.$*.sdc OUT=$@ FIGURES=$(HANDOFF_WORK)/clocks_cpe_part_$*.rpt \
		THREADS=$(HANDOFF_THREADS) $(LAYPNR) -exit $<)

$(HANDOFF)/cpe_top.%.sdc: flow/common/handoff_sdc.tcl constraints/cpe_top.%.sdc $(HANDOFF_PART_STAMP) $(HANDOFF_TOP_STAMP)
	@mkdir -p $(@D)
	$(call timed,$(HANDOFF_WORK)/sdc_cpe_top_$*.log,env KIT_DIR=$(KIT_DIR) BUILD_DIR=$(BUILD)/cpe_top \
		PART_ROUTED=$(BUILD)/cpe_part/routed SDC=constraints/cpe_top.$*.sdc OUT=$@ \
		FIGURES=$(HANDOFF_WORK)/clocks_cpe_top_$*.rpt THREADS=$(HANDOFF_THREADS) $(LAYPNR) -exit $<)

# Clock arrivals that the budgets count from
$(HANDOFF)/clock_arrival.rpt: $(addprefix $(HANDOFF)/,$(HANDOFF_SDC))
	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
		echo "$$level $$mode"; cat $(HANDOFF_WORK)/clocks_$${level}_$$mode.rpt; echo; done; done > $@

HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_DEFS) $(HANDOFF_LEF) $(HANDOFF_LIB) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) \
	$(HANDOFF_SDC)

.PHONY: handoff-gds handoff-def handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc

handoff-gds: $(addprefix $(HANDOFF)/,$(HANDOFF_GDS))
handoff-def: $(addprefix $(HANDOFF)/,$(HANDOFF_DEFS))
handoff-lef: $(addprefix $(HANDOFF)/,$(HANDOFF_LEF))
handoff-lib: $(addprefix $(HANDOFF)/,$(HANDOFF_LIB))
handoff-netlist: $(addprefix $(HANDOFF)/,$(HANDOFF_NETLIST))
handoff-spef: $(addprefix $(HANDOFF)/,$(HANDOFF_SPEF))
handoff-sdc: $(addprefix $(HANDOFF)/,$(HANDOFF_SDC)) $(HANDOFF)/clock_arrival.rpt

# Read every view back in the tool that uses it
# $(1): hand-off folder, $(2): read-back folder
define handoff_readback
	@mkdir -p $(2)
	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
		rm -f $(2)/readback_$${level}_$$mode.rpt; done; rm -f $(2)/power_$$level.rpt; done; rm -f $(2)/gds.rpt
	-@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
		echo "run: readback of $$level in $$mode"; \
		env KIT_DIR=$(KIT_DIR) HANDOFF_DIR=$(1) LEVEL=$$level MODE=$$mode THREADS=$(HANDOFF_THREADS) \
			REPORT=$(2)/readback_$${level}_$$mode.rpt $(OPENROAD) -no_init -exit flow/common/handoff_readback.tcl \
			> $(2)/readback_$${level}_$$mode.log 2>&1 || tail -3 $(2)/readback_$${level}_$$mode.log; \
		done; \
		echo "run: readback of $${level}_power.v"; \
		env KIT_DIR=$(KIT_DIR) HANDOFF_DIR=$(1) LEVEL=$$level THREADS=$(HANDOFF_THREADS) \
			REPORT=$(2)/power_$$level.rpt $(OPENROAD) -no_init -exit flow/common/handoff_power.tcl \
			> $(2)/power_$$level.log 2>&1 || tail -3 $(2)/power_$$level.log; \
	done
	-@echo "run: readback of the GDS"; $(PYTHON_EXE) scripts/handoff_gds.py --report $(2)/gds.rpt \
		--expect $(1)/cpe_part.gds:cpe_part:fakeram_256x64=8 \
		--expect $(1)/cpe_top.gds:cpe_top:cpe_part=4,fakeram_256x64=34 > $(2)/gds.log 2>&1 || tail -3 $(2)/gds.log
endef

# Hold the read-back's worst slacks to sign-off's recorded figures of the same levels, where the build's settings
# set HANDOFF_SIGNOFF to 1
# On the derivative's layouts the read-back's timer lies up to 1.7 ps from sign-off (the top's hold at FF), while
# the top of its first pass, before the 10 ps hold bar, signed off with 3.8 ps less hold than the recorded one.
HANDOFF_SIGNOFF ?= 0
HANDOFF_SIGNOFF_CSV ?= runs/signoff.csv
HANDOFF_SIGNOFF_GAP_PS ?= 3
HANDOFF_SIGNOFF_ARGS = $(if $(filter 1,$(HANDOFF_SIGNOFF)),--signoff $(1) --signoff-suffix "$(GRADE_SUFFIX)" \
	--signoff-gap $(HANDOFF_SIGNOFF_GAP_PS))

# A session that stops leaves no report, which the check then refuses.
$(HANDOFF)/readback.rpt: scripts/check_handoff.py scripts/handoff_gds.py flow/common/handoff_readback.tcl \
		flow/common/handoff_power.tcl $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) \
		$(if $(filter 1,$(HANDOFF_SIGNOFF)),$(HANDOFF_SIGNOFF_CSV))
	$(call handoff_readback,$(HANDOFF),$(HANDOFF_WORK))
	$(PYTHON) scripts/check_handoff.py --dir $(HANDOFF) --work $(HANDOFF_WORK) --views $(HANDOFF_VIEWS) \
		$(call HANDOFF_SIGNOFF_ARGS,$(HANDOFF_SIGNOFF_CSV)) --report $@.part
	mv $@.part $@

# The partition's timing view against its routed netlist at SS and FF
HANDOFF_COMPARE := $(foreach side,view routed,$(foreach corner,ss ff,$(HANDOFF_WORK)/compare_$(side)_$(corner).rpt))

$(HANDOFF_WORK)/compare_view_%.rpt: flow/cpe_part/model_compare.tcl $(HANDOFF)/cpe_part_%.lib $(HANDOFF)/cpe_part.v
	$(call timed,$(@:.rpt=.log),env KIT_DIR=$(KIT_DIR) CORNER=$(shell echo $* | tr a-z A-Z) SIDE=model \
		NETLIST=$(HANDOFF)/cpe_part.v MODEL=$(HANDOFF)/cpe_part_$*.lib WORK_DIR=$(HANDOFF_WORK) REPORT=$@ \
		$(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $<)

$(HANDOFF_WORK)/compare_routed_%.rpt: flow/cpe_part/model_compare.tcl $(HANDOFF)/cpe_part.v $(HANDOFF)/cpe_part_%.spef
	$(call timed,$(@:.rpt=.log),env KIT_DIR=$(KIT_DIR) CORNER=$(shell echo $* | tr a-z A-Z) SIDE=netlist \
		NETLIST=$(HANDOFF)/cpe_part.v SPEF=$(HANDOFF)/cpe_part_$*.spef WORK_DIR=$(HANDOFF_WORK) REPORT=$@ \
		$(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $<)

# Every output's clock-to-output in the view must lie within 0.5 ps of the routed timing at SS.
HANDOFF_MODEL_LIMIT_PS ?= 0.5

$(HANDOFF)/model_compare.rpt: scripts/handoff_compare.py $(HANDOFF_COMPARE)
	$(PYTHON) scripts/handoff_compare.py --out $@.part --output-limit ss $(HANDOFF_MODEL_LIMIT_PS) \
		$(foreach corner,ss ff,--corner $(corner) $(HANDOFF_WORK)/compare_view_$(corner).rpt \
			$(HANDOFF_WORK)/compare_routed_$(corner).rpt)
	mv $@.part $@

# Manifest of every file in the folder
HANDOFF_REPORTS := readback.rpt model_compare.rpt clock_arrival.rpt

$(HANDOFF)/MANIFEST.tsv: scripts/handoff_manifest.py $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS) $(HANDOFF_REPORTS))
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF) --out $@ \
		$(foreach name,$(HANDOFF_GDS),handoff-gds=$(name)) $(foreach name,$(HANDOFF_LEF),handoff-lef=$(name)) \
		$(foreach name,$(HANDOFF_DEFS),handoff-def=$(name)) \
		$(foreach name,$(HANDOFF_LIB),handoff-lib=$(name)) $(foreach name,$(HANDOFF_NETLIST),handoff-netlist=$(name)) \
		$(foreach name,$(HANDOFF_SPEF),handoff-spef=$(name)) $(foreach name,$(HANDOFF_SDC),handoff-sdc=$(name)) \
		handoff-sdc=clock_arrival.rpt handoff-readback=readback.rpt handoff-compare=model_compare.rpt

.PHONY: handoff-readback handoff-compare handoff-selftest handoff-views

handoff-readback: $(HANDOFF)/readback.rpt
handoff-compare: $(HANDOFF)/model_compare.rpt
handoff-views: $(HANDOFF)/MANIFEST.tsv
	@grep '^handoff:' $(HANDOFF)/readback.rpt

.NOTPARALLEL: handoff-views handoff-selftest handoff-check-selftest

# Show that the read-back fails on damaged views
# Each case is a copy of the folder, linked file by file, with one view replaced. It must fail the check for its
# own reason.
HANDOFF_BAD := $(HANDOFF_WORK)/selftest

# The untimed case puts the scan enable's case value back on its port, as release 1.0 delivered it, which leaves
# the registers behind the clock gates without a clock in the read-back.
HANDOFF_PORT_CASE = grep -v -e '^set_case_analysis 1 \[get_pins ' -e '^set_input_delay .*\[get_ports {scan_en}\]$$' \
	$(HANDOFF)/cpe_part.shift.sdc > $$bad; echo 'set_case_analysis 1 [get_ports {scan_en}]' >> $$bad

# $(1): case, $(2): view, $(3): command that writes the bad view to $$bad, $(4): text that the check must print
define handoff_bad_case
	@rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD)/$(1)/handoff
	@for name in $(HANDOFF_VIEWS); do ln -s $(abspath $(HANDOFF))/$$name $(HANDOFF_BAD)/$(1)/handoff/$$name; done
	@bad=$(HANDOFF_BAD)/$(1)/handoff/$(2); rm $$bad; $(3)
	$(call handoff_readback,$(HANDOFF_BAD)/$(1)/handoff,$(HANDOFF_BAD)/$(1))
	@if $(PYTHON) scripts/check_handoff.py --dir $(HANDOFF_BAD)/$(1)/handoff --work $(HANDOFF_BAD)/$(1) \
			--views $(HANDOFF_VIEWS) $(call HANDOFF_SIGNOFF_ARGS,$(HANDOFF_SIGNOFF_CSV)) \
			--report $(HANDOFF_BAD)/$(1)/readback.rpt > $(HANDOFF_BAD)/$(1)/check.log 2>&1; then \
		echo "handoff-selftest: FAIL the check passes $(1)"; exit 1; fi
	@grep -q "$(4)" $(HANDOFF_BAD)/$(1)/check.log || { \
		echo "handoff-selftest: FAIL the check refuses $(1) for another reason"; grep FAIL $(HANDOFF_BAD)/$(1)/check.log | head -3; exit 1; }
	@echo "handoff-selftest: PASS the check refuses $(1): $$(grep -m1 "$(4)" $(HANDOFF_BAD)/$(1)/check.log)"
endef

handoff-selftest: $(HANDOFF)/MANIFEST.tsv
	$(call handoff_bad_case,empty_spef,cpe_top_ff.spef,: > $$bad,cpe_top_ff.spef: empty)
	$(call handoff_bad_case,cut_gds,cpe_part.gds,head -c 30000000 $(HANDOFF)/cpe_part.gds > $$bad,cpe_part.gds: unreadable)
	$(call handoff_bad_case,cut_lef,cpe_top.lef,cp tests/cases/handoff_cut.lef $$bad,cpe_top.lef: no complete MACRO)
	$(call handoff_bad_case,sourced_sdc,cpe_part.func.sdc,cp tests/cases/handoff_sourced.sdc $$bad,still uses 'source')
	$(call handoff_bad_case,untimed_shift,cpe_part.shift.sdc,$(HANDOFF_PORT_CASE),readback_cpe_part_shift.rpt: sdc .* [1-9][0-9]* unconstrained endpoints)
	@$(MAKE) --no-print-directory handoff-check-selftest
	@echo "handoff-selftest: every damaged view fails the check"

# Show that the comparison refuses a late model, and the check a cut DEF and slacks away from sign-off's figures
# These cases reuse the read-back's and the comparison's own reports and replace one file each, so no view is read
# back again.
HANDOFF_READBACK_REPORTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	readback_$(level)_$(mode).rpt) power_$(level).rpt) gds.rpt
HANDOFF_CHECK_CASES := $(if $(filter 1,$(HANDOFF_DEF)),cut_def) $(if $(filter 1,$(HANDOFF_SIGNOFF)),late_signoff no_signoff)

# The late case records the top's setup 10 ps above its figure, as a sign-off of another layout would.
HANDOFF_SIGNOFF_LATE = awk -F, -v OFS=, '$$1 == "cpe_top$(GRADE_SUFFIX)" && $$2 == "setup_slack_ns" {$$3 += 0.010} 1' \
	$(HANDOFF_SIGNOFF_CSV) > $$bad
HANDOFF_SIGNOFF_NONE = grep -v '^cpe_top$(GRADE_SUFFIX),' $(HANDOFF_SIGNOFF_CSV) > $$bad

# $(1): case, $(2): file in the case's folder, $(3): command that writes the bad file to $$bad, $(4): text that the
# check must print
define handoff_check_case
	@rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD)/$(1)/handoff
	@for name in $(HANDOFF_VIEWS); do ln -s $(abspath $(HANDOFF))/$$name $(HANDOFF_BAD)/$(1)/handoff/$$name; done
	@for name in $(HANDOFF_READBACK_REPORTS); do ln -s $(abspath $(HANDOFF_WORK))/$$name $(HANDOFF_BAD)/$(1)/$$name; done
	@cp $(HANDOFF_SIGNOFF_CSV) $(HANDOFF_BAD)/$(1)/signoff.csv
	@bad=$(HANDOFF_BAD)/$(1)/$(2); rm $$bad; $(3)
	@if $(PYTHON) scripts/check_handoff.py --dir $(HANDOFF_BAD)/$(1)/handoff --work $(HANDOFF_BAD)/$(1) \
			--views $(HANDOFF_VIEWS) $(call HANDOFF_SIGNOFF_ARGS,$(HANDOFF_BAD)/$(1)/signoff.csv) \
			--report $(HANDOFF_BAD)/$(1)/readback.rpt > $(HANDOFF_BAD)/$(1)/check.log 2>&1; then \
		echo "handoff-check-selftest: FAIL the check passes $(1)"; exit 1; fi
	@grep -q "$(4)" $(HANDOFF_BAD)/$(1)/check.log || { \
		echo "handoff-check-selftest: FAIL the check refuses $(1) for another reason"; grep FAIL $(HANDOFF_BAD)/$(1)/check.log | head -3; exit 1; }
	@echo "handoff-check-selftest: PASS the check refuses $(1): $$(grep -m1 "$(4)" $(HANDOFF_BAD)/$(1)/check.log)"
endef

# The late model reads the corr_ outputs' clock-to-output at SS 0.6 ps later than the view does, as the written
# view of release 1.4 read them.
HANDOFF_MODEL_LATE = awk '$$1 == "corr" && $$2 == "out" {$$3 += 0.6} 1' $(HANDOFF_WORK)/compare_view_ss.rpt > $$bad

.PHONY: handoff-check-selftest
handoff-check-selftest: $(HANDOFF)/readback.rpt $(HANDOFF)/model_compare.rpt
	@rm -rf $(HANDOFF_BAD)/late_model && mkdir -p $(HANDOFF_BAD)/late_model
	@bad=$(HANDOFF_BAD)/late_model/compare_view_ss.rpt; $(HANDOFF_MODEL_LATE)
	@if $(PYTHON) scripts/handoff_compare.py --out $(HANDOFF_BAD)/late_model/model_compare.rpt \
			--output-limit ss $(HANDOFF_MODEL_LIMIT_PS) --corner ss $(HANDOFF_BAD)/late_model/compare_view_ss.rpt \
			$(HANDOFF_WORK)/compare_routed_ss.rpt > $(HANDOFF_BAD)/late_model/check.log 2>&1; then \
		echo "handoff-check-selftest: FAIL the comparison passes late_model"; exit 1; fi
	@grep -q "outputs at ss: .*corr .*FAIL" $(HANDOFF_BAD)/late_model/check.log || { \
		echo "handoff-check-selftest: FAIL the comparison refuses late_model for another reason"; exit 1; }
	@echo "handoff-check-selftest: PASS the comparison refuses late_model: $$(grep -m1 'outputs at ss' $(HANDOFF_BAD)/late_model/check.log)"
	$(if $(filter cut_def,$(HANDOFF_CHECK_CASES)),$(call handoff_check_case,cut_def,handoff/cpe_part.def,head -n 1000 $(HANDOFF)/cpe_part.def > $$bad,cpe_part.def: no END DESIGN))
	$(if $(filter late_signoff,$(HANDOFF_CHECK_CASES)),$(call handoff_check_case,late_signoff,signoff.csv,$(HANDOFF_SIGNOFF_LATE),signoff cpe_top: setup .* apart))
	$(if $(filter no_signoff,$(HANDOFF_CHECK_CASES)),$(call handoff_check_case,no_signoff,signoff.csv,$(HANDOFF_SIGNOFF_NONE),no figure setup_slack_ns of cpe_top))
	@echo "handoff-check-selftest: the checks refuse $(strip late_model $(HANDOFF_CHECK_CASES))"
