# Clock tree and routing of cpe_top on the routed partition's views

PART_ROUTED ?= $(BUILD)/cpe_part/routed
PART_ROUTED_VIEWS := $(PART_ROUTED)/cpe_part_ss.lib $(PART_ROUTED)/cpe_part_ff.lib

$(BUILD)/cpe_top/6_cts.odb $(BUILD)/cpe_top/7_route.odb $(BUILD)/cpe_top/7_eco.odb: export PART_ROUTED := $(PART_ROUTED)
$(BUILD)/cpe_top/6_cts.odb $(BUILD)/cpe_top/7_route.odb $(BUILD)/cpe_top/7_eco.odb: export PART_LIB := $(PART_ROUTED)/cpe_part_ss.lib
$(BUILD)/cpe_top/6_cts.odb: $(PART_ROUTED_VIEWS)

.PHONY: cts-top route-top eco-top

cts-top: $(BUILD)/cpe_top/6_cts.odb
route-top: $(BUILD)/cpe_top/7_route.odb
eco-top: $(BUILD)/cpe_top/7_eco.odb

# GDS merged with the routed partition's GDS and the kit's cells
$(BUILD)/cpe_top/cpe_top.gds: flow/cpe_top/gds.py $(BUILD)/cpe_top/8_finish.odb $(BUILD)/cpe_part/cpe_part.gds \
		$(PART_ROUTED)/cpe_part.lef
	$(call timed,$(BUILD)/cpe_top/gds.log,env KIT_DIR=$(KIT_DIR) GDS_DEF=$(BUILD)/cpe_top/8_finish.def GDS_OUT=$@ \
		PART_LEF=$(PART_ROUTED)/cpe_part.lef PART_GDS=$(BUILD)/cpe_part/cpe_part.gds $(PYTHON_EXE) $<)

.PHONY: finish-top image-route-top

finish-top: $(BUILD)/cpe_top/8_finish.odb $(BUILD)/cpe_top/cpe_top.gds

# Picture of the routed top
image-route-top: $(BUILD)/cpe_top/8_finish.odb
	env KIT_DIR=$(KIT_DIR) PART_LEF=$(PART_ROUTED)/cpe_part.lef IMAGE_DEF=$(BUILD)/cpe_top/8_finish.def \
		IMAGE_PNG=$(BUILD)/cpe_top/routed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/cpe_top/image.tcl
