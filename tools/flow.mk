# Synthesis and layout targets for cpe_part and cpe_top

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
THREADS ?= 4
PLACE_THREADS ?= 8

KIT_DIR := $(BUILD)/kit/asap7
KIT_STAMP := $(BUILD)/kit/asap7.ready
RTL := rtl/cpe_pkg.sv $(sort $(filter-out rtl/cpe_pkg.sv,$(wildcard rtl/*.sv)))
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# Per-level settings
# A grade's settings may name another source list for the top (GRADE_TOP_RTL).
LEVEL_RTL_cpe_part = $(RTL)
LEVEL_RTL_cpe_top = $(or $(GRADE_TOP_RTL),$(RTL))
# The layout's synthesis may read the sources of an earlier release, where a metal change follows (GRADE_LAYOUT_RTL).
LAYOUT_RTL_cpe_part = $(LEVEL_RTL_cpe_part)
LAYOUT_RTL_cpe_top = $(or $(GRADE_LAYOUT_RTL),$(LEVEL_RTL_cpe_top))
SYNTH_BLACKBOXES_cpe_part :=
SYNTH_BLACKBOXES_cpe_top := cpe_part
SYNTH_MACRO_LIBS_cpe_part :=
SYNTH_MACRO_LIBS_cpe_top :=

# Run one step and note its time
# $(1): log file, $(2): command
define timed
	@mkdir -p $(dir $(1))
	@echo "run: $(notdir $(1:.log=)) in $(dir $(1))"
	@start=$$(date +%s); \
	if $(2) > $(1) 2>&1; then status=0; else status=$$?; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(notdir $(1:.log=)) $$seconds s exit $$status" >> $(dir $(1))times.txt; \
	echo "$(notdir $(1:.log=)): $$seconds s, exit $$status"; \
	if [ $$status -ne 0 ]; then tail -20 $(1); exit $$status; fi
endef

LAYOUT_ENV = KIT_DIR=$(KIT_DIR) BUILD_DIR=$(BUILD)/$* THREADS=$(PLACE_THREADS) \
	SDC=constraints/$*.func.sdc DONT_USE="$(LAYOUT_DONT_USE)" $(POWER_LAYOUT_ENV)

# Workload power in synthesis and layout, where a grade's settings set POWER_HOOK
# The workload's port dump of each level comes from tools/power.mk.
POWER_LAYOUT_ENV = $(if $(POWER_HOOK),POWER_HOOK=$(POWER_HOOK) POWER_VCD=$(POWER_WORK)/workload_$*.vcd \
	POWER_SCOPE=$(POWER_SCOPE_$*))
POWER_SYNTH_ENV = $(if $(POWER_HOOK),SYNTH_POWER_VCD=$(POWER_WORK)/workload_$*.vcd SYNTH_POWER_SCOPE=$(POWER_SCOPE_$*))

.PHONY: kit synth-part floorplan-part place-part views-part image-part synth-top floorplan-top place-top census early check-floorplan

kit: $(KIT_STAMP)

$(KIT_STAMP): scripts/setup_kit.sh
	bash scripts/setup_kit.sh $(KIT_DIR)
	touch $@

# Synthesis
$(BUILD)/%/synth.v: tools/synth.tcl constraints/%.func.sdc $(RTL) $(KIT_STAMP)
	$(call timed,$(BUILD)/$*/synth.log,env KIT_DIR=$(KIT_DIR) SYNTH_THREADS=$(THREADS) \
		SYNTH_RTL="$(LAYOUT_RTL_$*)" SYNTH_SDC=constraints/$*.func.sdc $(if $(RTL_DEFINES),SYNTH_DEFINES="$(RTL_DEFINES)") \
		SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS_$*)" $(POWER_SYNTH_ENV) \
		$(GATESYN) tools/synth.tcl $* $(BUILD)/$*)

# Layout stages, each from the database of the one before
$(BUILD)/%/2_floorplan.odb: flow/%/floorplan.tcl flow/%/open.tcl flow/%/scan.tcl $(BUILD)/%/synth.v constraints/%.func.sdc
	$(call timed,$(BUILD)/$*/2_floorplan.log,env $(LAYOUT_ENV) $(LAYPNR) -exit $<)

# The top's floorplan also reads its pin and fence scripts
$(BUILD)/cpe_top/2_floorplan.odb: flow/cpe_top/pins.tcl flow/cpe_top/fences.tcl

$(BUILD)/%/3_pdn.odb: flow/%/pdn.tcl $(BUILD)/%/2_floorplan.odb
	$(call timed,$(BUILD)/$*/3_pdn.log,env $(LAYOUT_ENV) $(LAYPNR) -exit $<)

$(BUILD)/%/4_place.odb: flow/%/place.tcl flow/%/scan.tcl $(BUILD)/%/3_pdn.odb
	$(call timed,$(BUILD)/$*/4_place.log,env $(LAYOUT_ENV) $(LAYPNR) -exit $<)

$(BUILD)/%/5_vt.odb: flow/%/vt_recover.tcl flow/common/vt_recover.tcl $(BUILD)/%/4_place.odb
	$(call timed,$(BUILD)/$*/5_vt.log,env $(LAYOUT_ENV) $(LAYPNR) -exit $<)

# Partition views for the top: the abstract comes with the grid, the timing view from placement
$(BUILD)/cpe_part/cpe_part.lef: $(BUILD)/cpe_part/3_pdn.odb
	@test -f $@

$(BUILD)/cpe_part/cpe_part_%.lib: flow/cpe_part/views.tcl flow/cpe_part/open.tcl $(BUILD)/cpe_part/5_vt.odb
	$(call timed,$(BUILD)/cpe_part/views_$*.log,env KIT_DIR=$(KIT_DIR) BUILD_DIR=$(BUILD)/cpe_part THREADS=$(THREADS) CORNER=$(shell echo $* | tr a-z A-Z) SDC=constraints/cpe_part.func.sdc DONT_USE="$(LAYOUT_DONT_USE)" $(LAYPNR) -exit $<)

# Keep every stage's database, so a stage restarts from the one before
.PRECIOUS: $(BUILD)/%/synth.v $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_pdn.odb $(BUILD)/%/4_place.odb $(BUILD)/%/5_vt.odb

# Level aliases
synth-part: $(BUILD)/cpe_part/synth.v
floorplan-part: $(BUILD)/cpe_part/3_pdn.odb
place-part: $(BUILD)/cpe_part/5_vt.odb
views-part: $(BUILD)/cpe_part/cpe_part.lef $(BUILD)/cpe_part/cpe_part_ss.lib $(BUILD)/cpe_part/cpe_part_tt.lib $(BUILD)/cpe_part/cpe_part_ff.lib
synth-top: $(BUILD)/cpe_top/synth.v
floorplan-top: $(BUILD)/cpe_top/3_pdn.odb
place-top: $(BUILD)/cpe_top/5_vt.odb

# Picture of the placed partition
image-part: $(BUILD)/cpe_part/5_vt.odb
	env KIT_DIR=$(KIT_DIR) IMAGE_DEF=$(BUILD)/cpe_part/5_vt.def IMAGE_PNG=$(BUILD)/cpe_part/layout.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/cpe_part/image.tcl

# Threshold-voltage census of every level laid out so far
census:
	@status=0; for level in cpe_part cpe_top; do \
		def=$$(ls -t $(BUILD)/$$level/[0-9]_*.def 2>/dev/null | head -1); \
		if [ -z "$$def" ]; then echo "census: $$level has no layout yet"; status=1; continue; fi; \
		$(PYTHON) scripts/vt_census.py --level $$level $$def || status=1; \
	done; exit $$status

# Floorplan and scan targets of each placed level
# A derivative's settings may name targets of its own (PART_TARGETS, TOP_TARGETS).
PART_TARGETS ?= flow/cpe_part/targets.toml
TOP_TARGETS ?= flow/cpe_top/targets.toml
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --level cpe_part --def $(BUILD)/cpe_part/5_vt.def \
		--lef $(KIT_DIR)/lef --flow flow/cpe_part --targets $(PART_TARGETS)
	$(PYTHON) scripts/check_floorplan.py --level cpe_top --def $(BUILD)/cpe_top/5_vt.def \
		--lef $(KIT_DIR)/lef $(BUILD)/cpe_part/cpe_part.lef --flow flow/cpe_top --targets $(TOP_TARGETS)

# Sign-off's early checks on each placed level
early: $(BUILD)/cpe_part/5_vt.def $(BUILD)/cpe_top/5_vt.def
	signoff run signoff/cpe_part$(GRADE_SUFFIX).toml --early $(BUILD)/cpe_part/5_vt.def \
		--out $(BUILD)/signoff/cpe_part.early -j $(THREADS)
	signoff run signoff/cpe_top$(GRADE_SUFFIX).toml --early $(BUILD)/cpe_top/5_vt.def \
		--out $(BUILD)/signoff/cpe_top.early -j $(THREADS)
