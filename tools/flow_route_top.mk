# Clock tree and routing of cpe_top on the routed partition's views

PART_ROUTED ?= $(BUILD)/cpe_part/routed
PART_ROUTED_VIEWS := $(PART_ROUTED)/cpe_part_ss.lib $(PART_ROUTED)/cpe_part_ff.lib

$(BUILD)/cpe_top/6_cts.odb $(BUILD)/cpe_top/7_route.odb $(BUILD)/cpe_top/7_eco.odb: export PART_ROUTED := $(PART_ROUTED)
$(BUILD)/cpe_top/6_cts.odb $(BUILD)/cpe_top/7_route.odb $(BUILD)/cpe_top/7_eco.odb: export PART_LIB := $(PART_ROUTED)/cpe_part_ss.lib
$(BUILD)/cpe_top/6_cts.odb: $(PART_ROUTED_VIEWS)

# Partition's register insertion at SS, to which the top's ECO delays the partitions' clock pins where a grade's
# settings ask for it (TOP_PARTITION_MATCH)
# A grade may measure it from the pin with a script and clock slew of its own (PART_INSERTION_SCRIPT,
# PART_INSERTION_CLOCK_SLEW).
PART_INSERTION := $(PART_ROUTED)/clock_insertion.txt
PART_INSERTION_SCRIPT ?= flow/common/clock_insertion.tcl
$(PART_INSERTION): $(PART_INSERTION_SCRIPT) flow/common/clock_insertion.tcl $(BUILD)/cpe_part/8_finish.odb
	@rm -f $@.new
	env KIT_DIR=$(KIT_DIR) BUILD_DIR=$(BUILD)/cpe_part LEVEL=cpe_part THREADS=4 SPEF=$(BUILD)/cpe_part/7_eco.spef \
		SDC=constraints/cpe_part.func.sdc $(if $(PART_INSERTION_CLOCK_SLEW),CLOCK_SLEW=$(PART_INSERTION_CLOCK_SLEW)) \
		$(LAYPNR) -exit $< | grep '^clock' > $@.new
	@mv $@.new $@

ifeq ($(TOP_PARTITION_MATCH),1)
$(BUILD)/cpe_top/7_eco.odb: $(PART_INSERTION) flow/common/sram_clock.tcl
$(BUILD)/cpe_top/7_eco.odb: export PART_INSERTION := $(PART_INSERTION)
endif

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

# Clock insertion delays of both routed levels at SS, against those of release 1.2's layouts (runs/clock-1.2.txt)
.PHONY: clock-insertion clock-insertion-selftest
CLOCK_INSERTION := $(BUILD)/clock_insertion.txt
CLOCK_REFERENCE ?= runs/clock-1.2.txt

# The partition's figures come as the match measures them (PART_INSERTION_SCRIPT).
$(CLOCK_INSERTION): flow/common/clock_insertion.tcl $(PART_INSERTION_SCRIPT) $(BUILD)/cpe_part/8_finish.odb \
		$(BUILD)/cpe_top/8_finish.odb
	@rm -f $@.new
	env KIT_DIR=$(KIT_DIR) BUILD_DIR=$(BUILD)/cpe_part LEVEL=cpe_part THREADS=4 SPEF=$(BUILD)/cpe_part/7_eco.spef \
		SDC=constraints/cpe_part.func.sdc $(if $(PART_INSERTION_CLOCK_SLEW),CLOCK_SLEW=$(PART_INSERTION_CLOCK_SLEW)) \
		$(LAYPNR) -exit $(PART_INSERTION_SCRIPT) | grep '^clock' >> $@.new
	env KIT_DIR=$(KIT_DIR) BUILD_DIR=$(BUILD)/cpe_top LEVEL=cpe_top THREADS=4 SPEF=$(BUILD)/cpe_top/7_eco.spef \
		SDC=constraints/cpe_top.func.sdc PART_LIB=$(PART_ROUTED)/cpe_part_ss.lib $(LAYPNR) -exit $< | grep '^clock' >> $@.new
	@mv $@.new $@

clock-insertion: $(CLOCK_INSERTION)
	@cat $<
	$(PYTHON) scripts/check_clock_insertion.py --reference $(CLOCK_REFERENCE) --figures $<

# Show that the check fails where the partition's insertion moved and the top's tree does not follow
clock-insertion-selftest: $(CLOCK_INSERTION)
	@awk '/^clock cpe_part registers:/ { $$7 = sprintf("%.1f", $$7 + 20) } 1' $< > $(BUILD)/clock_insertion_bad.txt
	@if $(PYTHON) scripts/check_clock_insertion.py --reference $(CLOCK_REFERENCE) \
		--figures $(BUILD)/clock_insertion_bad.txt > $(BUILD)/clock_insertion_bad.log; then \
		echo "clock-insertion-selftest: FAIL the check passes registers 20 ps late"; exit 1; fi
	@grep -q "FAIL the partition's insertion moved" $(BUILD)/clock_insertion_bad.log
	@echo "clock-insertion-selftest: PASS the check fails with the partition's registers 20 ps late"
