# Engineering change 1: SLOW_EN off after reset, as patches on a copy of the sources and a metal-only change
# on release 1.0's routed top

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) $(GRADE_PATCHES)
ECO1_COPIED := rtl tb model tests tools/sim.mk ':(exclude)tests/cases_l2'
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL))

.PHONY: eco1-src eco1-sim

# Copy the released sources and apply the change's patches, then the grade's own (GRADE_PATCHES)
# The copy holds the committed files of the released tree as they stand in this checkout, and nothing else, so the
# two-lane derivative's cases stay out of it.
$(ECO1_SRC)/patched.stamp: $(ECO1_PATCHES) $(RTL) $(shell git ls-files $(ECO1_COPIED) 2>/dev/null)
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@git ls-files -z $(ECO1_COPIED) | xargs -0 cp --parents -t $(ECO1_SRC)
	@for patch in $(ECO1_PATCHES); do \
		echo "eco1: applying $$patch"; \
		patch -p1 -s -N -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	@touch $@

eco1-src: $(ECO1_SRC)/patched.stamp

# Run every testbench run of the patched bench on the patched RTL
eco1-sim: $(ECO1_SRC)/patched.stamp
	$(MAKE) --no-print-directory -C $(ECO1_SRC) -f tb/bench.mk sim

# Rewire spare cells on release 1.0's routed top, route the touched nets with every other wire held, splice
# their wiring into the rewired layout, and write its database, netlists and GDS
ECO1_TOP := $(ECO1)/cpe_top
ECO1_ENV = KIT_DIR=$(KIT_DIR) ECO_DIR=$(ECO1_TOP) THREADS=$(ROUTE_THREADS) PART_LEF=$(PART_ROUTED)/cpe_part.lef \
	PART_ROUTED=$(PART_ROUTED) SDC=constraints/cpe_top.func.sdc SHIFT_SDC=constraints/cpe_top.shift.sdc

.PHONY: eco1-layout eco1-time

$(ECO1_TOP)/cpe_top_eco1.odb: eco/eco1/eco_top.tcl eco/eco1/splice_nets.py $(BUILD)/cpe_top/8_finish.odb \
		$(PART_ROUTED)/cpe_part.lef
	@rm -f $(ECO1_TOP)/eco_*.def $(ECO1_TOP)/eco_nets.txt
	$(call timed,$(ECO1_TOP)/connect.log,env $(ECO1_ENV) ECO_STEP=connect ECO_START=$(BUILD)/cpe_top/8_finish.odb \
		$(LAYPNR) -exit eco/eco1/eco_top.tcl)
	$(call timed,$(ECO1_TOP)/route.log,env $(ECO1_ENV) ECO_STEP=route $(LAYPNR) -exit eco/eco1/eco_top.tcl)
	$(call timed,$(ECO1_TOP)/splice.log,$(PYTHON) eco/eco1/splice_nets.py $(ECO1_TOP)/eco_connect.def \
		$(ECO1_TOP)/eco_route.def $(ECO1_TOP)/eco_nets.txt $(ECO1_TOP)/cpe_top_eco1.def)
	$(call timed,$(ECO1_TOP)/finish.log,env $(ECO1_ENV) ECO_STEP=finish $(LAYPNR) -exit eco/eco1/eco_top.tcl)
	@grep -h '^eco:' $(ECO1_TOP)/connect.log $(ECO1_TOP)/route.log $(ECO1_TOP)/finish.log

$(ECO1_TOP)/cpe_top_eco1.def $(ECO1_TOP)/cpe_top_eco1.v: $(ECO1_TOP)/cpe_top_eco1.odb
	@test -f $@

$(ECO1_TOP)/cpe_top_eco1.gds: flow/cpe_top/gds.py $(ECO1_TOP)/cpe_top_eco1.def $(BUILD)/cpe_part/cpe_part.gds \
		$(PART_ROUTED)/cpe_part.lef
	$(call timed,$(ECO1_TOP)/gds.log,env KIT_DIR=$(KIT_DIR) GDS_DEF=$(ECO1_TOP)/cpe_top_eco1.def GDS_OUT=$@ \
		PART_LEF=$(PART_ROUTED)/cpe_part.lef PART_GDS=$(BUILD)/cpe_part/cpe_part.gds $(PYTHON_EXE) $<)

eco1-layout: $(ECO1_TOP)/cpe_top_eco1.odb $(ECO1_TOP)/cpe_top_eco1.gds

# Time release 1.0's routed top and the changed one, both modes at SS and FF
eco1-time: $(ECO1_TOP)/cpe_top_eco1.def
	$(call timed,$(ECO1_TOP)/time_before.log,env $(ECO1_ENV) ECO_STEP=time TIME_NAME=before \
		TIME_DEF=$(BUILD)/cpe_top/8_finish.def $(LAYPNR) -exit eco/eco1/eco_top.tcl)
	$(call timed,$(ECO1_TOP)/time_after.log,env $(ECO1_ENV) ECO_STEP=time TIME_NAME=after \
		TIME_DEF=$(ECO1_TOP)/cpe_top_eco1.def $(LAYPNR) -exit eco/eco1/eco_top.tcl)
	@cat $(ECO1_TOP)/time_before.txt $(ECO1_TOP)/time_after.txt

# Synthesize the patched RTL, the netlist that equivalence compares the changed layout with
$(ECO1)/synth/synth.v: tools/synth.tcl constraints/cpe_top.func.sdc $(ECO1_SRC)/patched.stamp $(KIT_STAMP)
	$(call timed,$(ECO1)/synth/synth.log,env KIT_DIR=$(KIT_DIR) SYNTH_THREADS=$(THREADS) \
		SYNTH_RTL="$(ECO1_RTL)" SYNTH_SDC=constraints/cpe_top.func.sdc $(if $(RTL_DEFINES),SYNTH_DEFINES="$(RTL_DEFINES)") \
		SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_cpe_top)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS_cpe_top)" \
		$(GATESYN) tools/synth.tcl cpe_top $(ECO1)/synth)

.PHONY: eco1-synth eco1-tree eco1-equivalence eco1-equivalence-release

eco1-synth: $(ECO1)/synth/synth.v

# Lay out a build folder in which the changed top stands for the finished top
# The level checks and flat timing then run on it as on a release build: the partition and the kit are
# release 1.0's, and the top's finished database, DEF and netlists are the change's.
ECO1_TREE := $(ECO1)/tree
$(ECO1_TREE)/ready: $(ECO1_TOP)/cpe_top_eco1.odb $(ECO1_TOP)/cpe_top_eco1.gds $(ECO1)/synth/synth.v
	@rm -rf $(ECO1_TREE)
	@mkdir -p $(ECO1_TREE)/cpe_top
	@ln -s ../../kit $(ECO1_TREE)/kit
	@ln -s ../../cpe_part $(ECO1_TREE)/cpe_part
	@for name in 8_finish.odb 8_finish.def 8_finish.v 8_finish_power.v; do \
		ln -s ../../cpe_top/$$(echo $$name | sed 's/8_finish/cpe_top_eco1/') $(ECO1_TREE)/cpe_top/$$name; \
	done
	@ln -s ../../cpe_top/cpe_top_eco1.gds $(ECO1_TREE)/cpe_top/cpe_top.gds
	@for name in 4_place.log 7_route.log power_sources.toml; do \
		ln -s ../../../cpe_top/$$name $(ECO1_TREE)/cpe_top/$$name; \
	done
	@cp -r $(ECO1)/synth/stages $(ECO1_TREE)/cpe_top/stages
	@touch $@

eco1-tree: $(ECO1_TREE)/ready

# Prove the changed layout's netlist equal to the patched RTL, in two links of mode replace
# First the patched RTL's synthesized netlist against the RTL, with synthesis's stages as hints, then the changed
# layout's netlist against that synthesized netlist, whose registers pair with the layout's by name. A direct proof of
# the layout against the patched RTL, with the patched synthesis's stages or release 1.0's, ended with no answer
# after 470 to 670 s: the slow loop's window SRAM address stayed unproved, under a relation that names alone do not give.
ECO1_EQ_ENV = KIT_DIR=$(KIT_DIR) EQ_STAGE=8_finish RTL="$(ECO1_RTL)" CLOCKS="$(EQ_CLOCKS_cpe_top)" \
	BLACKBOXES="$(SYNTH_BLACKBOXES_cpe_top)" EQ_THREADS=$(EQ_THREADS) EQ_WALL=$(EQ_WALL) LAYPNR=$(LAYPNR) \
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK)
ECO1_SYNTH_COMPARED := $(ECO1)/synth/synth_compared.v

# The synthesized netlist without scan_out, which the RTL ties low and the layout drives from the chains
$(ECO1_SYNTH_COMPARED): $(ECO1)/synth/synth.v scripts/drop_port.py
	$(PYTHON) scripts/drop_port.py --top cpe_top --port scan_out -o $@ $<

.PHONY: eco1-equivalence-synth eco1-equivalence-layout eco1-equivalence-selftest

eco1-equivalence-synth: $(ECO1_TREE)/ready $(ECO1_SYNTH_COMPARED)
	@env $(ECO1_EQ_ENV) EQ_WORK=eq_synth EQ_NETLIST=$(ECO1_SYNTH_COMPARED) bash tools/eqcheck.sh cpe_top $(ECO1_TREE)

eco1-equivalence-layout: $(ECO1_TREE)/ready $(ECO1_SYNTH_COMPARED)
	@env $(ECO1_EQ_ENV) EQ_GOLDEN=$(ECO1_SYNTH_COMPARED) bash tools/eqcheck.sh cpe_top $(ECO1_TREE)

eco1-equivalence: eco1-equivalence-synth eco1-equivalence-layout
	@echo "eco1-equivalence: PASS, the changed layout's netlist equals the patched synthesized netlist, which equals the patched RTL"

# Show that the layout link fails on release 1.0's routed top, first at SLOW_EN's read-back bit
eco1-equivalence-selftest: $(BUILD)/cpe_top/8_finish.odb $(ECO1_SYNTH_COMPARED)
	@if env $(ECO1_EQ_ENV) EQ_WORK=eq_eco1_selftest EQ_GOLDEN=$(ECO1_SYNTH_COMPARED) bash tools/eqcheck.sh cpe_top $(BUILD) \
		> $(ECO1)/equivalence-selftest.log 2>&1; then \
		echo "eco1-equivalence-selftest: FAIL, release 1.0's routed top passes against the patched netlist"; exit 1; fi
	@$(PYTHON) tools/eq_differences.py $(BUILD)/eq_eco1_selftest/cpe_top/report.json 's_axi_rdata[1]'

# Census of the changed top with release 1.0's partition, into the committed report
# Spares that the change used count as logic, and the rest stay in the spare row.
.PHONY: census-eco1
census-eco1: $(ECO1_TOP)/cpe_top_eco1.def
	$(PYTHON) scripts/vt_census.py --level cpe_top --stage 8 --part $(BUILD)/cpe_part/8_finish.def \
		--report runs/census-eco1.txt $(ECO1_TOP)/cpe_top_eco1.def

# Show that the changed netlist differs from release 1.0's RTL, first at SLOW_EN's read-back bit
# The proof against the patched RTL, which differs from release 1.0's in CTRL's reset value alone, bounds the rest.
eco1-equivalence-release: $(ECO1_TREE)/ready
	@rm -rf $(ECO1)/tree_release
	@mkdir -p $(ECO1)/tree_release
	@cp -P $(ECO1_TREE)/kit $(ECO1_TREE)/cpe_part $(ECO1)/tree_release/
	@cp -a $(ECO1_TREE)/cpe_top $(ECO1)/tree_release/
	@rm -r $(ECO1)/tree_release/cpe_top/stages
	@cp -r $(BUILD)/cpe_top/stages $(ECO1)/tree_release/cpe_top/stages
	@if env KIT_DIR=$(KIT_DIR) EQ_STAGE=8_finish RTL="$(RTL)" CLOCKS="$(EQ_CLOCKS_cpe_top)" \
		BLACKBOXES="$(SYNTH_BLACKBOXES_cpe_top)" EQ_THREADS=$(EQ_THREADS) EQ_WALL=$(EQ_WALL) LAYPNR=$(LAYPNR) \
		GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) bash tools/eqcheck.sh cpe_top $(ECO1)/tree_release \
		> $(ECO1)/equivalence-release.log 2>&1; then \
		echo "eco1-equivalence-release: FAIL, the changed netlist passes against release 1.0's RTL"; exit 1; fi
	@$(PYTHON) tools/eq_differences.py $(ECO1)/tree_release/eq/cpe_top/report.json 's_axi_rdata[1]'

# Hold the change's route to zero router violations and antennas, and its slack to zero
.PHONY: check-route-eco1
# The slack is that of the changed top, both modes at SS and FF, from eco1-time.
check-route-eco1: eco1-time
	@cat $(ECO1_TOP)/route.log $(ECO1_TOP)/time_after.log > $(ECO1_TOP)/route_check.log
	$(PYTHON) scripts/check_route.py --level cpe_top --log $(ECO1_TOP)/route_check.log --stage eco1_after \
		--drc $(ECO1_TOP)/eco_route_drc.rpt --pending signoff/pending
