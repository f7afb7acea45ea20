# Layout settings and targets of cpe_top beyond the shared ones

# The routed partition's abstract and slow-corner timing view
PART_LEF ?= $(BUILD)/cpe_part/routed/cpe_part.lef
PART_LIB ?= $(BUILD)/cpe_part/routed/cpe_part_ss.lib

$(BUILD)/cpe_top/%.odb: export PART_LEF := $(PART_LEF)
$(BUILD)/cpe_top/%.odb: export PART_LIB := $(PART_LIB)

# Scripts that the top's stages source
$(BUILD)/cpe_top/2_floorplan.odb: flow/cpe_top/pins.tcl flow/cpe_top/fences.tcl $(PART_LEF) $(PART_LIB)
$(BUILD)/cpe_top/4_place.odb: flow/cpe_top/open.tcl

.PHONY: place-top-only image-top

# Placement alone, without the threshold-voltage recovery
place-top-only: $(BUILD)/cpe_top/4_place.odb

# Picture of the latest placed or floorplanned top
image-top:
	@def=$$(ls -t $(BUILD)/cpe_top/[0-9]_*.def | head -1); \
	echo "image: $$def"; \
	env KIT_DIR=$(KIT_DIR) PART_LEF=$(PART_LEF) IMAGE_DEF=$$def IMAGE_PNG=$(BUILD)/cpe_top/layout.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/cpe_top/image.tcl
