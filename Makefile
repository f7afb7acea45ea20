# Lukuga-CPE build

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build

# Speed grade and derivative
# 1050 builds releases 1.0 and 1.1 in build/. GRADE=1100 builds the 1100 MHz grade in build/g1100 from the same
# sources, constraints and flow, with the grade's period and layout settings from flow/grade_1100.mk. GRADE=l2
# builds the two-lane derivative at 1050 MHz in build/l2, with its settings from flow/derivative_l2.mk.
GRADE ?= 1050
GRADE_SUFFIX :=
ifeq ($(GRADE),1100)
BUILD := build/g1100
include flow/grade_1100.mk
# The grade's top is release 1.4's, laid out from the sources before engineering change 2 and changed in metal
GRADE_LAYOUT_RTL = $(ECO2_BASE_RTL)
TOP_CHANGE_EDITS := eco/eco2/edits.tcl
else ifeq ($(GRADE),l2)
BUILD := build/l2
include flow/derivative_l2.mk
# The derivative's copy of the sources takes its own patches after engineering change 1's
GRADE_PATCHES := derivative/l2/model.patch derivative/l2/bench.patch
# The derivative's top is release 1.5's, laid out from the sources before engineering change 2 and changed in metal
GRADE_LAYOUT_RTL = $(ECO2_BASE_RTL)
TOP_CHANGE_EDITS := eco/eco2/edits.tcl
# The derivative's hand-off also delivers both levels' routed DEF, and its read-back holds each level's worst setup
# and hold to sign-off's recorded figures of cpe_part_l2 and cpe_top_l2. These stay out of flow/derivative_l2.mk,
# whose date the derivative's synthesis, floorplans and grids follow.
HANDOFF_DEF := 1
HANDOFF_SIGNOFF := 1
else ifneq ($(GRADE),1050)
$(error GRADE is 1050, 1100 or l2, not $(GRADE))
endif

# Installed flow scripts and process kits, where the environment does not name them
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: all ci test cases model-test sim handoff signoff signoff-eco1 signoff-1100 clean-signoff

all: handoff

# Include each area's targets
include tools/commands.mk
include tools/flow.mk
include tools/flow_top.mk
include tools/flow_route.mk
include tools/flow_route_top.mk
include tools/equivalence.mk
include tb/bench.mk
include model/model.mk
include tools/scan.mk
include tools/flat.mk
include tools/handoff.mk
include tools/eco.mk
include tools/equivalence_rtl.mk
include tools/eco_bench.mk
include tools/eco2.mk
include tools/sum_gate.mk
include tools/power.mk
include flow/power_breakdown.mk
include formal/formal.mk

# Rebuild every level from an empty build folder, sign each off and run the own checks on the same layouts
# RELEASE=1 applies the release bars, RECORD=1 renews runs/signoff.csv.
RELEASE ?= 0
RECORD ?= 0
signoff:
	@SIGNOFF_FLAGS="$(strip $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record))" \
		bash scripts/signoff.sh

# Rebuild release 1.0, apply engineering change 1 to its routed top, sign off the partition and the changed top,
# and run the own checks on the changed layout
signoff-eco1:
	@SIGNOFF_FLAGS="$(strip $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record))" \
		bash scripts/signoff_eco1.sh

# Rebuild release 1.0 and engineering change 1, apply engineering change 2 to the changed top, sign off the partition
# and the top of change 2, and run the own checks on its layout
.PHONY: signoff-eco2
signoff-eco2:
	@SIGNOFF_FLAGS="$(strip $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record))" \
		bash scripts/signoff_eco2.sh

# Sign-off's design, bench and gate-level checks on settle_first_block
# Sign-off admits twelve bench runs, and each design of release 1.1's function lists twelve, so this copy of the
# grade's top design lists settle_first_block alone, on the same sources, netlists and layout. It needs the grade's
# changed top built; its verdict is SIGNOFF PARTIAL, since the other checks are left out, and it passes only when all
# three checks pass. SETTLE_RUNS names other runs; an unknown one fails the target (runs/eco-2.rst).
SETTLE_LEVEL := $(if $(filter 1050,$(GRADE)),cpe_top_eco2,cpe_top_$(GRADE))
SETTLE_OUT := $(BUILD)/settle
SETTLE_RUNS ?= +test=settle_first_block
.PHONY: signoff-settle
signoff-settle:
	@mkdir -p $(SETTLE_OUT)
	@$(PYTHON) scripts/bench_listing.py designs/$(SETTLE_LEVEL).json $(SETTLE_OUT)/$(SETTLE_LEVEL)_settle.json \
		$(SETTLE_RUNS)
	@signoff run signoff/$(SETTLE_LEVEL).toml -D design=$(SETTLE_OUT)/$(SETTLE_LEVEL)_settle.json \
		--only design,bench,gatesim --out $(SETTLE_OUT)/signoff -j 3 | tee $(SETTLE_OUT)/signoff.log; \
		status=$${PIPESTATUS[0]}; \
		grep -q '^SIGNOFF PARTIAL $(SETTLE_LEVEL) (not signed off): 3 passed; not run:' $(SETTLE_OUT)/signoff.log \
		&& [ "$$status" -eq 0 ]

# Build the 1100 MHz grade from an empty build/g1100, sign off its partition and then its top, and run the own
# checks on the same layouts
signoff-1100:
	@SIGNOFF_FLAGS="$(strip $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record))" \
		bash scripts/signoff_1100.sh

# Build the two-lane derivative from an empty build/l2, sign off its partition and then its top, and run the own
# checks on the same layouts
.PHONY: signoff-l2
signoff-l2:
	@SIGNOFF_FLAGS="$(strip $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record))" \
		bash scripts/signoff_l2.sh

# Small picture of the routed top, which the README opens with
.PHONY: image-small-top
image-small-top: $(BUILD)/cpe_top/8_finish.odb
	env KIT_DIR=$(KIT_DIR) PART_LEF=$(BUILD)/cpe_part/routed/cpe_part.lef IMAGE_DEF=$(BUILD)/cpe_top/8_finish.def \
		IMAGE_RESOLUTION=0.6 IMAGE_PNG=$(BUILD)/cpe_top/routed_small.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit flow/cpe_top/image.tcl

# Hand-off views of the 1100 MHz grade, from its own layouts, into build/g1100/handoff
.PHONY: handoff-1100
handoff-1100:
	@$(MAKE) --no-print-directory GRADE=1100 handoff-views

# Hand-off views of the two-lane derivative, from its own layouts, into build/l2/handoff
.PHONY: handoff-l2
handoff-l2:
	@$(MAKE) --no-print-directory GRADE=l2 handoff-views

# Run what continuous integration runs
ci:
	bash scripts/ci.sh

# Show that the project's own layout checks fail on their bad inputs
.PHONY: check-selftest
check-selftest: kit $(BUILD)/cpe_part/cpe_part.lef
	@! $(PYTHON) scripts/check_floorplan.py --level cpe_part --def tests/cases/floorplan_bad.def \
		--lef $(KIT_DIR)/lef --flow flow/cpe_part > $(BUILD)/check_floorplan_bad_part.log
	@! $(PYTHON) scripts/check_floorplan.py --level cpe_top --def tests/cases/floorplan_top_bad.def \
		--lef $(KIT_DIR)/lef $(BUILD)/cpe_part/cpe_part.lef --flow flow/cpe_top > $(BUILD)/check_floorplan_bad_top.log
	@! $(PYTHON) scripts/vt_census.py --level cpe_part tests/cases/vt_census_bad.def > $(BUILD)/vt_census_bad.log
	@! $(PYTHON) scripts/vt_census.py --level cpe_part tests/cases/vt_census_role_bad.def > $(BUILD)/vt_census_role_bad.log
	@grep -q 'FAIL, 2 unclassified instances' $(BUILD)/vt_census_role_bad.log
	@! KIT_KEEP='lib/NLDM/*SEQ_SLVT_TT*' bash scripts/setup_kit.sh $(BUILD)/kit_selftest/asap7 > $(BUILD)/setup_kit_bad.log 2>&1
	@grep -q 'FAIL, 1 SLVT files left' $(BUILD)/setup_kit_bad.log
	@! KIT_ONE_RELEASE=1 KIT_KEEP='*SIMPLE_RVT_FF_nldm_250407*' bash scripts/setup_kit.sh $(BUILD)/kit_selftest/asap7 \
		> $(BUILD)/setup_kit_release_bad.log 2>&1
	@grep -q 'FAIL, 1 libraries in several releases' $(BUILD)/setup_kit_release_bad.log
	@rm -rf $(BUILD)/kit_selftest
	@! $(PYTHON) scripts/check_route.py --level cpe_part --log tests/cases/route_bad.log \
		--drc tests/cases/route_bad_drc.rpt --pending signoff/pending > $(BUILD)/check_route_bad.log
	@$(PYTHON) scripts/check_route.py --level cpe_part --log tests/cases/route_good.log --drc /dev/null \
		--pending signoff/pending > $(BUILD)/check_route_good.log
	@! $(PYTHON) scripts/check_route.py --level cpe_part --log tests/cases/route_good.log --drc /dev/null \
		--pending signoff/pending --eco-log tests/cases/eco_bad.log --eco-drc tests/cases/eco_bad_drc.rpt \
		> $(BUILD)/check_route_eco_bad.log
	@! $(PYTHON) scripts/check_route.py --level cpe_top --log tests/cases/route_overflow_bad.log --drc /dev/null \
		--pending signoff/pending --max-overflow 0 > $(BUILD)/check_route_overflow_bad.log
	@grep -q 'FAIL overflow into detailed routing: 3 tracks' $(BUILD)/check_route_overflow_bad.log
	@! $(PYTHON) scripts/check_ir_sum.py --part tests/cases/ir_sum_bad/cpe_part.json \
		--top tests/cases/ir_sum_bad/cpe_top.json > $(BUILD)/check_ir_sum_bad.log
	@! $(PYTHON) scripts/view_tables.py fill --view tests/cases/view_tables.lib \
		--grid tests/cases/view_tables_bad.tsv --out $(BUILD)/view_tables_bad.lib > $(BUILD)/view_tables_bad.log 2>&1
	@grep -q 'FAIL q late rise: the view reads 102 ps at slew 20' $(BUILD)/view_tables_bad.log
	@echo "check-selftest: each check fails on its bad input"

# Census of both routed levels and the assembled design, by Vt and by role, into the committed report
.PHONY: census-report
CENSUS_REPORT ?= runs/census.txt
census-report:
	$(PYTHON) scripts/vt_census.py --level cpe_top --part $(BUILD)/cpe_part/8_finish.def \
		--report $(CENSUS_REPORT) $(BUILD)/cpe_top/8_finish.def

# Add the two levels' IR drops from their sign-off reports, against the 3% budget per rail
SIGNOFF_OUT ?= $(BUILD)/signoff
.PHONY: check-ir-sum
check-ir-sum:
	$(PYTHON) scripts/check_ir_sum.py --part $(SIGNOFF_OUT)/cpe_part$(GRADE_SUFFIX)/report.json \
		--top $(SIGNOFF_OUT)/cpe_top$(GRADE_SUFFIX)/report.json

# Hold each routed level, and the ECO's route where it ran, to zero router violations and antennas, and the
# slack after the ECO in both modes to zero unless pending lists it
.PHONY: check-route
check-route: $(BUILD)/cpe_part/7_eco.odb $(BUILD)/cpe_top/7_eco.odb
	$(PYTHON) scripts/check_route.py --level cpe_part --log $(BUILD)/cpe_part/7_route.log \
		--drc $(BUILD)/cpe_part/7_route_drc.rpt --pending signoff/pending \
		--eco-log $(BUILD)/cpe_part/7_eco.log --eco-drc $(BUILD)/cpe_part/7_eco_drc.rpt
	$(PYTHON) scripts/check_route.py --level cpe_top --log $(BUILD)/cpe_top/7_route.log \
		$(if $(ROUTE_MAX_OVERFLOW_cpe_top),--max-overflow $(ROUTE_MAX_OVERFLOW_cpe_top)) \
		--drc $(BUILD)/cpe_top/7_route_drc.rpt --pending signoff/pending \
		--eco-log $(BUILD)/cpe_top/7_eco.log --eco-drc $(BUILD)/cpe_top/7_eco_drc.rpt

include tools/eco_pictures.mk

# Show that the floorplan check fails on a derivative's macro off its site
# The placed partition's DEF is copied with lane 1's fourth bank turned to face lane 0.
.PHONY: check-floorplan-site-selftest
check-floorplan-site-selftest: $(BUILD)/cpe_part/5_vt.def
	@sed -E '/g_lane\\\[1\\\]\.u_lane\.u_history\.g_bank\\\[3\\\]\.u_sram\.u_macro fakeram_256x64/s/\) FN ;/) N ;/' \
		$< > $(BUILD)/floorplan_site_bad.def
	@! cmp -s $< $(BUILD)/floorplan_site_bad.def || { echo "check-floorplan-site-selftest: FAIL, no macro was turned"; exit 1; }
	@! $(PYTHON) scripts/check_floorplan.py --level cpe_part --def $(BUILD)/floorplan_site_bad.def \
		--lef $(KIT_DIR)/lef --flow flow/cpe_part --targets $(PART_TARGETS) > $(BUILD)/check_floorplan_site_bad.log
	@grep -q 'FAIL macro sites: g_lane\[1\].u_lane.u_history.g_bank\[3\].u_sram.u_macro is R0' $(BUILD)/check_floorplan_site_bad.log \
		|| { echo "check-floorplan-site-selftest: FAIL, the check did not name the turned bank"; exit 1; }
	@echo "check-floorplan-site-selftest: the check fails on a bank turned off its site"

# The 1100 MHz grade's top is release 1.1's function: its synthesis reads the patched copy of the sources
ifeq ($(GRADE),1100)
$(BUILD)/cpe_top/synth.v: $(ECO1_SRC)/patched.stamp

# Rebuild the grade when its settings change: they set the period, the kit and the top grid
$(KIT_STAMP) $(BUILD)/cpe_part/synth.v $(BUILD)/cpe_top/synth.v $(BUILD)/cpe_top/3_pdn.odb: flow/grade_1100.mk
endif

# The derivative's top is release 1.1's function too, and its settings set the lanes, the outline and the grids
ifeq ($(GRADE),l2)
include derivative/l2/function.mk
$(BUILD)/cpe_top/synth.v: $(ECO1_SRC)/patched.stamp
$(KIT_STAMP) $(BUILD)/cpe_part/synth.v $(BUILD)/cpe_top/synth.v $(BUILD)/cpe_part/2_floorplan.odb \
	$(BUILD)/cpe_top/2_floorplan.odb $(BUILD)/cpe_part/3_pdn.odb $(BUILD)/cpe_top/3_pdn.odb: flow/derivative_l2.mk

# Hold the derivative's top to no global-route overflow where detailed routing starts
ROUTE_MAX_OVERFLOW_cpe_top := 0
endif
