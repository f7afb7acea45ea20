# Clock tree, routing, finishing and routed views of cpe_part

PYTHON_EXE ?= python3

# Router threads, fixed so that a routed result repeats
ROUTE_THREADS := 8

ROUTE_ENV = KIT_DIR=$(KIT_DIR) BUILD_DIR=$(BUILD)/$* SDC=constraints/$*.func.sdc DONT_USE="$(LAYOUT_DONT_USE)" \
	$(POWER_LAYOUT_ENV)

.PHONY: cts-part route-part eco-part finish-part gds-part routed-views-part image-route-part

# Clock tree with setup and hold repair at SS and FF
$(BUILD)/%/6_cts.odb: flow/%/cts.tcl flow/%/corners.tcl flow/%/open.tcl flow/common/sram_clock.tcl $(BUILD)/%/5_vt.odb
	$(call timed,$(BUILD)/$*/6_cts.log,env $(ROUTE_ENV) THREADS=$(PLACE_THREADS) $(LAYPNR) -exit $<)

# Global and detailed routing
$(BUILD)/%/7_route.odb: flow/%/route.tcl flow/%/corners.tcl $(BUILD)/%/6_cts.odb
	$(call timed,$(BUILD)/$*/7_route.log,env $(ROUTE_ENV) THREADS=$(ROUTE_THREADS) $(LAYPNR) -exit $<)

# Post-route ECO: both modes timed at SS and FF on sign-off's extraction, before and after, with sizing,
# buffering and an incremental route in between where a bar is missed
# ECO_HOLD_TARGET_PS above 0 makes hold under it a miss, to try the repair on a level that meets its bars.
ECO_HOLD_TARGET_PS ?= 0
# A grade's settings may give one level a bar of its own (ECO_HOLD_TARGET_PS_cpe_top).
ECO_ENV = $(ROUTE_ENV) SHIFT_SDC=constraints/$*.shift.sdc ECO_HOLD_TARGET_PS=$(or $(ECO_HOLD_TARGET_PS_$*),$(ECO_HOLD_TARGET_PS)) \
	THREADS=$(ROUTE_THREADS)

$(BUILD)/%/7_eco.odb: flow/%/eco.tcl flow/common/eco.tcl flow/%/corners.tcl $(BUILD)/%/7_route.odb
	$(call timed,$(BUILD)/$*/7_eco_before.log,env $(ECO_ENV) ECO_STEP=before $(LAYPNR) -exit $<)
	$(call timed,$(BUILD)/$*/7_eco_repair.log,env $(ECO_ENV) ECO_STEP=repair $(LAYPNR) -exit $<)
	$(call timed,$(BUILD)/$*/7_eco_after.log,env $(ECO_ENV) ECO_STEP=after $(LAYPNR) -exit $<)
	@cat $(BUILD)/$*/7_eco_before.log $(BUILD)/$*/7_eco_repair.log $(BUILD)/$*/7_eco_after.log > $(BUILD)/$*/7_eco.log

# Fill, final database, DEF and netlist
$(BUILD)/%/8_finish.odb: flow/%/finish.tcl flow/%/open.tcl $(BUILD)/%/7_eco.odb
	$(call timed,$(BUILD)/$*/8_finish.log,env $(ROUTE_ENV) THREADS=$(PLACE_THREADS) $(LAYPNR) -exit $<)

# GDS merged with the kit's cells
$(BUILD)/cpe_part/cpe_part.gds: flow/cpe_part/gds.py $(BUILD)/cpe_part/8_finish.odb
	$(call timed,$(BUILD)/cpe_part/gds.log,env KIT_DIR=$(KIT_DIR) GDS_DEF=$(BUILD)/cpe_part/8_finish.def GDS_OUT=$@ \
		$(PYTHON_EXE) $<)

# Routed abstract and timing views, one corner a session
$(BUILD)/cpe_part/routed/cpe_part.lef: flow/cpe_part/abstract.tcl $(BUILD)/cpe_part/8_finish.odb
	$(call timed,$(BUILD)/cpe_part/routed/abstract.log,env KIT_DIR=$(KIT_DIR) BUILD_DIR=$(BUILD)/cpe_part \
		THREADS=$(PLACE_THREADS) SDC=constraints/cpe_part.func.sdc DONT_USE="$(LAYOUT_DONT_USE)" $(LAYPNR) -exit $<)

$(BUILD)/cpe_part/routed/cpe_part_%.lib: flow/cpe_part/routed_views.tcl flow/cpe_part/open.tcl $(BUILD)/cpe_part/8_finish.odb
	$(call timed,$(BUILD)/cpe_part/routed/views_$*.log,env KIT_DIR=$(KIT_DIR) BUILD_DIR=$(BUILD)/cpe_part \
		THREADS=$(PLACE_THREADS) CORNER=$(shell echo $* | tr a-z A-Z) SDC=constraints/cpe_part.func.sdc \
		DONT_USE="$(LAYOUT_DONT_USE)" $(LAYPNR) -exit $<)

.PRECIOUS: $(BUILD)/%/6_cts.odb $(BUILD)/%/7_route.odb $(BUILD)/%/7_eco.odb $(BUILD)/%/8_finish.odb

# Level aliases
cts-part: $(BUILD)/cpe_part/6_cts.odb
route-part: $(BUILD)/cpe_part/7_route.odb
eco-part: $(BUILD)/cpe_part/7_eco.odb
finish-part: $(BUILD)/cpe_part/8_finish.odb $(BUILD)/cpe_part/cpe_part.gds
gds-part: $(BUILD)/cpe_part/cpe_part.gds
routed-views-part: $(BUILD)/cpe_part/routed/cpe_part.lef $(BUILD)/cpe_part/routed/cpe_part_ss.lib \
	$(BUILD)/cpe_part/routed/cpe_part_tt.lib $(BUILD)/cpe_part/routed/cpe_part_ff.lib

# Picture of the routed partition
PART_IMAGE ?= $(BUILD)/cpe_part/routed.png

image-route-part: $(BUILD)/cpe_part/8_finish.odb
	@mkdir -p $(dir $(PART_IMAGE))
	env KIT_DIR=$(KIT_DIR) IMAGE_DEF=$(BUILD)/cpe_part/8_finish.def IMAGE_PNG=$(PART_IMAGE) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/cpe_part/image.tcl
