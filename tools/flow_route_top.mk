# Clock tree and routing of cpe_top on the routed partition's views

PART_ROUTED ?= $(BUILD)/cpe_part/routed
PART_ROUTED_VIEWS := $(PART_ROUTED)/cpe_part_ss.lib $(PART_ROUTED)/cpe_part_ff.lib

$(BUILD)/cpe_top/6_cts.odb $(BUILD)/cpe_top/7_route.odb: export PART_ROUTED := $(PART_ROUTED)
$(BUILD)/cpe_top/6_cts.odb $(BUILD)/cpe_top/7_route.odb: export PART_LIB := $(PART_ROUTED)/cpe_part_ss.lib
$(BUILD)/cpe_top/6_cts.odb: $(PART_ROUTED_VIEWS)

.PHONY: cts-top route-top

cts-top: $(BUILD)/cpe_top/6_cts.odb
route-top: $(BUILD)/cpe_top/7_route.odb
