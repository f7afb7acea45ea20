# Engineering change 2: the slow loop's SLOW_EN rise detector resets to 0, as a metal-only change on engineering
# change 1's routed top

ECO2 := $(BUILD)/eco2
ECO2_TOP := $(ECO2)/cpe_top
ECO2_ENV = KIT_DIR=$(KIT_DIR) ECO_DIR=$(ECO2_TOP) ECO_EDITS=eco/eco2/edits.tcl THREADS=$(ROUTE_THREADS) \
	PART_LEF=$(PART_ROUTED)/cpe_part.lef PART_ROUTED=$(PART_ROUTED) SDC=constraints/cpe_top.func.sdc \
	SHIFT_SDC=constraints/cpe_top.shift.sdc

.PHONY: eco2-layout eco2-time eco2-tree census-eco2 check-route-eco2

# Rewire a spare of the slow loop's clusters on the changed top, route the touched nets with every other wire held,
# splice their wiring in, and write the database, netlists and GDS
$(ECO2_TOP)/cpe_top_eco2.odb: eco/eco1/eco_top.tcl eco/eco2/edits.tcl eco/eco1/splice_nets.py \
		$(ECO1_TOP)/cpe_top_eco1.odb $(PART_ROUTED)/cpe_part.lef
	@rm -f $(ECO2_TOP)/eco_*.def $(ECO2_TOP)/eco_nets.txt
	$(call timed,$(ECO2_TOP)/connect.log,env $(ECO2_ENV) ECO_STEP=connect ECO_START=$(ECO1_TOP)/cpe_top_eco1.odb \
		$(LAYPNR) -exit eco/eco1/eco_top.tcl)
	$(call timed,$(ECO2_TOP)/route.log,env $(ECO2_ENV) ECO_STEP=route $(LAYPNR) -exit eco/eco1/eco_top.tcl)
	$(call timed,$(ECO2_TOP)/splice.log,$(PYTHON) eco/eco1/splice_nets.py $(ECO2_TOP)/eco_connect.def \
		$(ECO2_TOP)/eco_route.def $(ECO2_TOP)/eco_nets.txt $(ECO2_TOP)/cpe_top_eco2.def)
	$(call timed,$(ECO2_TOP)/finish.log,env $(ECO2_ENV) ECO_STEP=finish $(LAYPNR) -exit eco/eco1/eco_top.tcl)
	@grep -h '^eco:' $(ECO2_TOP)/connect.log $(ECO2_TOP)/route.log $(ECO2_TOP)/finish.log

$(ECO2_TOP)/cpe_top_eco2.def $(ECO2_TOP)/cpe_top_eco2.v: $(ECO2_TOP)/cpe_top_eco2.odb
	@test -f $@

$(ECO2_TOP)/cpe_top_eco2.gds: flow/cpe_top/gds.py $(ECO2_TOP)/cpe_top_eco2.def $(BUILD)/cpe_part/cpe_part.gds \
		$(PART_ROUTED)/cpe_part.lef
	$(call timed,$(ECO2_TOP)/gds.log,env KIT_DIR=$(KIT_DIR) GDS_DEF=$(ECO2_TOP)/cpe_top_eco2.def GDS_OUT=$@ \
		PART_LEF=$(PART_ROUTED)/cpe_part.lef PART_GDS=$(BUILD)/cpe_part/cpe_part.gds $(PYTHON_EXE) $<)

eco2-layout: $(ECO2_TOP)/cpe_top_eco2.odb $(ECO2_TOP)/cpe_top_eco2.gds

# Time the layout of change 1 and that of change 2, both modes at SS and FF
eco2-time: $(ECO2_TOP)/cpe_top_eco2.def
	$(call timed,$(ECO2_TOP)/time_before.log,env $(ECO2_ENV) ECO_STEP=time TIME_NAME=before \
		TIME_DEF=$(ECO1_TOP)/cpe_top_eco1.def $(LAYPNR) -exit eco/eco1/eco_top.tcl)
	$(call timed,$(ECO2_TOP)/time_after.log,env $(ECO2_ENV) ECO_STEP=time TIME_NAME=after \
		TIME_DEF=$(ECO2_TOP)/cpe_top_eco2.def $(LAYPNR) -exit eco/eco1/eco_top.tcl)
	@cat $(ECO2_TOP)/time_before.txt $(ECO2_TOP)/time_after.txt

# Lay out a build folder in which the top of change 2 stands for the finished top
# The 1050 MHz grade's top of change 2 is cpe_top_eco2 under build/eco2; a grade's is its own finished top.
ECO2_TREE := $(ECO2)/tree
ECO2_TREE_TOP := $(if $(TOP_CHANGE_EDITS),$(BUILD)/cpe_top,$(ECO2_TOP))
ECO2_TREE_NAME := $(if $(TOP_CHANGE_EDITS),8_finish,cpe_top_eco2)
ECO2_TREE_GDS := $(if $(TOP_CHANGE_EDITS),$(BUILD)/cpe_top/cpe_top.gds,$(ECO2_TOP)/cpe_top_eco2.gds)
$(ECO2_TREE)/ready: $(ECO2_TREE_TOP)/$(ECO2_TREE_NAME).odb $(ECO2_TREE_GDS) $(ECO1)/synth/synth.v
	@rm -rf $(ECO2_TREE)
	@mkdir -p $(ECO2_TREE)/cpe_top
	@ln -s $(abspath $(BUILD)/kit) $(ECO2_TREE)/kit
	@ln -s $(abspath $(BUILD)/cpe_part) $(ECO2_TREE)/cpe_part
	@for name in 8_finish.odb 8_finish.def 8_finish.v 8_finish_power.v; do \
		ln -s $(abspath $(ECO2_TREE_TOP))/$$(echo $$name | sed 's/8_finish/$(ECO2_TREE_NAME)/') $(ECO2_TREE)/cpe_top/$$name; \
	done
	@ln -s $(abspath $(ECO2_TREE_GDS)) $(ECO2_TREE)/cpe_top/cpe_top.gds
	@for name in 4_place.log 7_route.log power_sources.toml; do \
		ln -s $(abspath $(BUILD)/cpe_top)/$$name $(ECO2_TREE)/cpe_top/$$name; \
	done
	@cp -r $(ECO1)/synth/stages $(ECO2_TREE)/cpe_top/stages
	@touch $@

eco2-tree: $(ECO2_TREE)/ready

# Prove the layout of change 2 equal to the patched RTL, in the two links of change 1
.PHONY: eco2-equivalence eco2-equivalence-synth eco2-equivalence-layout eco2-equivalence-selftest

eco2-equivalence-synth: $(ECO2_TREE)/ready $(ECO1_SYNTH_COMPARED)
	@env $(ECO1_EQ_ENV) EQ_WORK=eq_synth EQ_NETLIST=$(ECO1_SYNTH_COMPARED) bash tools/eqcheck.sh cpe_top $(ECO2_TREE)

eco2-equivalence-layout: $(ECO2_TREE)/ready $(ECO1_SYNTH_COMPARED)
	@env $(ECO1_EQ_ENV) EQ_GOLDEN=$(ECO1_SYNTH_COMPARED) bash tools/eqcheck.sh cpe_top $(ECO2_TREE)

eco2-equivalence: eco2-equivalence-synth eco2-equivalence-layout
	@echo "eco2-equivalence: PASS, the layout of change 2 equals the patched synthesized netlist, which equals the patched RTL"

# Show that the layout link fails on the top before change 2, first inside the slow loop or at an output that the
# settle drives (SETTLING's read-back bit, the dispersion update)
# That top is change 1's in the 1050 MHz grade and a grade's finished top before the change. The register is named
# after its reset value, so the two tops' registers do not pair by name, and the checker's first difference, which
# moves with its thread count, may be the register under a guessed pairing or a later point.
ECO2_SELFTEST_POINT ?= u_slow_loop s_axi_rdata[11] cd_upd_valid cd_upd_data
ECO2_BEFORE_TREE := $(if $(TOP_CHANGE_EDITS),$(ECO2)/tree_before,$(ECO1_TREE))

$(ECO2)/tree_before/ready: $(BUILD)/cpe_top/base/8_finish.odb
	@rm -rf $(ECO2)/tree_before
	@mkdir -p $(ECO2)/tree_before/cpe_top
	@ln -s $(abspath $(BUILD)/kit) $(ECO2)/tree_before/kit
	@ln -s $(abspath $(BUILD)/cpe_part) $(ECO2)/tree_before/cpe_part
	@for name in 8_finish.odb 8_finish.def 8_finish.v 8_finish_power.v; do \
		ln -s $(abspath $(BUILD)/cpe_top/base)/$$name $(ECO2)/tree_before/cpe_top/$$name; \
	done
	@touch $@

eco2-equivalence-selftest: $(ECO2_BEFORE_TREE)/ready $(ECO1_SYNTH_COMPARED)
	@mkdir -p $(ECO2)
	@if env $(ECO1_EQ_ENV) EQ_WORK=eq_eco2_selftest EQ_GOLDEN=$(ECO1_SYNTH_COMPARED) bash tools/eqcheck.sh cpe_top \
		$(ECO2_BEFORE_TREE) > $(ECO2)/equivalence-selftest.log 2>&1; then \
		echo "eco2-equivalence-selftest: FAIL, the top before change 2 passes against the patched netlist"; exit 1; fi
	@$(PYTHON) tools/eq_differences.py $(ECO2_BEFORE_TREE)/eq_eco2_selftest/cpe_top/report.json \
		--within $(foreach point,$(ECO2_SELFTEST_POINT),'$(point)')

# Census of the top of change 2 with release 1.0's partition, into the committed report
census-eco2: $(ECO2_TOP)/cpe_top_eco2.def
	$(PYTHON) scripts/vt_census.py --level cpe_top --stage 8 --part $(BUILD)/cpe_part/8_finish.def \
		--report runs/census-eco2.txt $(ECO2_TOP)/cpe_top_eco2.def

# Hold the route of change 2 to zero router violations and antennas, and its slack to zero
check-route-eco2: eco2-time
	@cat $(ECO2_TOP)/route.log $(ECO2_TOP)/time_after.log > $(ECO2_TOP)/route_check.log
	$(PYTHON) scripts/check_route.py --level cpe_top --log $(ECO2_TOP)/route_check.log --stage eco2_after \
		--drc $(ECO2_TOP)/eco_route_drc.rpt --pending signoff/pending

# Gate-level runs of the patched bench on the netlist of change 2
.PHONY: eco2-gate-sim eco2-gate-selftest
ECO2_GATE_RUNS ?= $(BENCH_RUNS) test=ctrl_reset test=settle_first_block

eco2-gate-sim: $(ECO2_TREE_TOP)/$(ECO2_TREE_NAME).v
	@$(MAKE) --no-print-directory eco1-gate-sim ECO1_GATE=$(ECO2)/gate ECO1_GATE_TOP=$< ECO1_GATE_RUNS="$(ECO2_GATE_RUNS)"

# Show that the settle_first_block run fails on the top before change 2 with the errors of the unmended rise
# detector
ECO2_GATE_BEFORE := $(if $(TOP_CHANGE_EDITS),$(BUILD)/cpe_top/base/8_finish.v,$(ECO1_TOP)/cpe_top_eco1.v)
ECO2_GATE_SELFTEST_EXPECT := \
	'STATUS 00001800 in block 12, expected the settle of 8 blocks ended$$' \
	'no dispersion update by partition edge [0-9]+, expected after partition edge [0-9]+$$'

eco2-gate-selftest: $(ECO1_SRC)/patched.stamp $(ECO2_GATE_BEFORE)
	$(call eco1_gate_files,$(ECO2)/gate/before,$(ECO2_GATE_BEFORE))
	@log=$(ECO2)/gate/before/settle_first_block.log; \
	(cd $(ECO1_SRC) && $(ECO1_GATE_SIM) --cache $(abspath $(ECO2)/gate/before/cache) -f $(abspath $(ECO2)/gate/before/sources.f) \
	  +test=settle_first_block +gate_netlist +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; status=$$?; \
	missing=0; \
	for pattern in $(ECO2_GATE_SELFTEST_EXPECT); do \
	  if grep -Eq "^ERROR .*$$pattern" $$log; then echo "  expected and seen: $$pattern"; \
	  else echo "  expected, not seen: $$pattern"; missing=1; fi; \
	done; \
	if $(call bench_verdict,$$log); then echo "FAIL  eco2-gate-selftest: settle_first_block passed on $(ECO2_GATE_BEFORE) ($$log)"; exit 1; \
	elif test $$missing -ne 0; then echo "FAIL  eco2-gate-selftest: expected errors missing ($$log)"; exit 1; \
	else echo "pass  eco2-gate-selftest: settle_first_block fails on $(ECO2_GATE_BEFORE) with the expected errors"; fi

# Hand-off views of the 1050 MHz grade: the partition's of release 1.0 and the top's of change 2, into build/handoff/
# handoff-release-1.0 builds release 1.0's views from build/ itself.
.PHONY: handoff handoff-release-1.0
ifeq ($(GRADE),l2)
# Deliver the derivative's own layouts, since its top is synthesized from the changed RTL. The change's tree would
# apply the change again to the routed top.
handoff: handoff-views
else
handoff: $(ECO2_TREE)/ready
	@$(MAKE) --no-print-directory handoff-views BUILD=$(ECO2_TREE) HANDOFF=$(abspath $(BUILD))/handoff \
		HANDOFF_WORK=$(abspath $(BUILD))/handoff_work
endif

handoff-release-1.0: handoff-views

# The grades' tops: laid out from the sources before change 2, then changed in metal
# GRADE_LAYOUT_RTL reads the patched sources with change 2's RTL patch taken back out, so that synthesis and the
# layout repeat the grade's release. TOP_CHANGE_EDITS names the change's registers; the routed top is finished into
# cpe_top/base, as the release finished it, and the change then writes 8_finish from it.
ECO2_BASE := $(BUILD)/eco2/base
ECO2_BASE_RTL := $(addprefix $(ECO2_BASE)/,$(RTL))

$(ECO2_BASE)/patched.stamp: $(ECO1_SRC)/patched.stamp eco/eco2/rtl.patch
	@rm -rf $(ECO2_BASE)
	@mkdir -p $(ECO2_BASE)
	@cp -r $(ECO1_SRC)/rtl $(ECO2_BASE)/
	@echo "eco2: taking eco/eco2/rtl.patch back out of the layout's sources"
	@patch -p1 -s -R -d $(ECO2_BASE) < eco/eco2/rtl.patch
	@touch $@

ifneq ($(TOP_CHANGE_EDITS),)
TOP_BASE := $(BUILD)/cpe_top/base
TOP_CHANGE := $(BUILD)/cpe_top/change
TOP_CHANGE_ENV = KIT_DIR=$(KIT_DIR) ECO_DIR=$(TOP_CHANGE) ECO_EDITS=$(TOP_CHANGE_EDITS) THREADS=$(ROUTE_THREADS) \
	PART_LEF=$(PART_ROUTED)/cpe_part.lef PART_ROUTED=$(PART_ROUTED) SDC=constraints/cpe_top.func.sdc \
	SHIFT_SDC=constraints/cpe_top.shift.sdc

$(BUILD)/cpe_top/synth.v: $(ECO2_BASE)/patched.stamp

# Finish the routed top as the release did
$(TOP_BASE)/8_finish.odb: flow/cpe_top/finish.tcl flow/cpe_top/open.tcl $(BUILD)/cpe_top/7_eco.odb
	@mkdir -p $(TOP_BASE)
	@ln -sfn ../7_eco.odb $(TOP_BASE)/7_eco.odb
	$(call timed,$(TOP_BASE)/8_finish.log,env KIT_DIR=$(KIT_DIR) BUILD_DIR=$(TOP_BASE) SDC=constraints/cpe_top.func.sdc \
		DONT_USE="$(LAYOUT_DONT_USE)" PART_LIB=$(PART_LIB) THREADS=$(PLACE_THREADS) $(LAYPNR) -exit $<)

# Change the finished top in metal and write it as the top's finished stage
$(BUILD)/cpe_top/8_finish.odb: eco/eco1/eco_top.tcl $(TOP_CHANGE_EDITS) eco/eco1/splice_nets.py \
		$(TOP_BASE)/8_finish.odb $(PART_ROUTED)/cpe_part.lef
	@mkdir -p $(TOP_CHANGE)
	@rm -f $(TOP_CHANGE)/eco_*.def $(TOP_CHANGE)/eco_nets.txt
	$(call timed,$(TOP_CHANGE)/connect.log,env $(TOP_CHANGE_ENV) ECO_STEP=connect ECO_START=$(TOP_BASE)/8_finish.odb \
		$(LAYPNR) -exit eco/eco1/eco_top.tcl)
	$(call timed,$(TOP_CHANGE)/route.log,env $(TOP_CHANGE_ENV) ECO_STEP=route $(LAYPNR) -exit eco/eco1/eco_top.tcl)
	$(call timed,$(TOP_CHANGE)/splice.log,$(PYTHON) eco/eco1/splice_nets.py $(TOP_CHANGE)/eco_connect.def \
		$(TOP_CHANGE)/eco_route.def $(TOP_CHANGE)/eco_nets.txt $(TOP_CHANGE)/cpe_top_eco2.def)
	$(call timed,$(TOP_CHANGE)/finish.log,env $(TOP_CHANGE_ENV) ECO_STEP=finish $(LAYPNR) -exit eco/eco1/eco_top.tcl)
	@grep -h '^eco:' $(TOP_CHANGE)/connect.log $(TOP_CHANGE)/route.log $(TOP_CHANGE)/finish.log
	@cp $(TOP_CHANGE)/cpe_top_eco2.def $(BUILD)/cpe_top/8_finish.def
	@cp $(TOP_CHANGE)/cpe_top_eco2.v $(BUILD)/cpe_top/8_finish.v
	@cp $(TOP_CHANGE)/cpe_top_eco2_power.v $(BUILD)/cpe_top/8_finish_power.v
	@cp $(TOP_CHANGE)/cpe_top_eco2.odb $@

# Time the finished top before and after the change, both modes at SS and FF, and hold the change's route to zero
# router violations and antennas and its slack to zero
.PHONY: change-time check-route-change
change-time: $(BUILD)/cpe_top/8_finish.odb
	$(call timed,$(TOP_CHANGE)/time_before.log,env $(TOP_CHANGE_ENV) ECO_STEP=time TIME_NAME=before \
		TIME_DEF=$(TOP_BASE)/8_finish.def $(LAYPNR) -exit eco/eco1/eco_top.tcl)
	$(call timed,$(TOP_CHANGE)/time_after.log,env $(TOP_CHANGE_ENV) ECO_STEP=time TIME_NAME=after \
		TIME_DEF=$(BUILD)/cpe_top/8_finish.def $(LAYPNR) -exit eco/eco1/eco_top.tcl)
	@cat $(TOP_CHANGE)/time_before.txt $(TOP_CHANGE)/time_after.txt

check-route-change: change-time
	@cat $(TOP_CHANGE)/route.log $(TOP_CHANGE)/time_after.log > $(TOP_CHANGE)/route_check.log
	$(PYTHON) scripts/check_route.py --level cpe_top --log $(TOP_CHANGE)/route_check.log --stage eco2_after \
		--drc $(TOP_CHANGE)/eco_route_drc.rpt --pending signoff/pending
endif

# Run the patched bench's runs that sign-off's designs leave out, on the patched RTL with the grade's macros
# Sign-off's design check admits twelve bench runs, and each design lists twelve, so settle_first_block runs here.
.PHONY: eco2-sim
ECO2_SIM_RUNS ?= test=settle_first_block
ECO2_SIM := $(ECO2)/sim
ECO2_SIM_BENCH := $(ECO2_SIM)/verilator/$(BENCH_TOP)

$(ECO2_SIM_BENCH): $(ECO1_SRC)/patched.stamp
	@mkdir -p $(dir $@)
	@echo "eco2-sim: building the patched bench$(if $(RTL_DEFINES), with $(RTL_DEFINES)) into $(dir $@)"
	@$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		$(addprefix -D,$(RTL_DEFINES)) --top-module $(BENCH_TOP) -Mdir $(dir $@) -o $(BENCH_TOP) \
		$(addprefix $(ECO1_SRC)/,$(BENCH_FILES)) > $(ECO2_SIM)/build.log 2>&1 || { tail -20 $(ECO2_SIM)/build.log; exit 1; }

eco2-sim: $(ECO2_SIM_BENCH)
	@failed=""; \
	for run in $(ECO2_SIM_RUNS); do \
	  log=$(ECO2_SIM)/$${run##*=}.log; \
	  (cd $(ECO1_SRC) && $(abspath $<) +$$run +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; status=$$?; \
	  if $(call bench_verdict,$$log); then echo "pass  $$run on the patched RTL$(if $(RTL_DEFINES), with $(RTL_DEFINES))"; \
	  else echo "FAIL  $$run on the patched RTL ($$log)"; failed="$$failed $$run"; fi; \
	done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }
