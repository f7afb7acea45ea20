# Pictures of the ECO's routed top

ECO1_IMAGE_DEF ?= $(BUILD)/eco1/cpe_top/cpe_top_eco1.def
ECO1_IMAGE_NETS ?= $(BUILD)/eco1/cpe_top/eco_nets.txt
ECO1_IMAGE_AREA ?=
ECO1_PICTURES ?= $(BUILD)/eco1/pictures
ECO1_IMAGE_NAME ?= cpe_top_eco1
ECO1_IMAGE_ENV = KIT_DIR=$(KIT_DIR) PART_LEF=$(PART_ROUTED)/cpe_part.lef IMAGE_DEF=$(ECO1_IMAGE_DEF) \
	QT_QPA_PLATFORM=offscreen

# The layout files are not prerequisites, so that a picture never starts the change's layout run.
.PHONY: image-eco1-top image-eco1-close

# Whole top
image-eco1-top:
	@test -f $(ECO1_IMAGE_DEF) || { echo "image-eco1-top: FAIL, no $(ECO1_IMAGE_DEF)"; exit 1; }
	@mkdir -p $(ECO1_PICTURES) && rm -f $(ECO1_PICTURES)/$(ECO1_IMAGE_NAME).png
	env $(ECO1_IMAGE_ENV) IMAGE_PNG=$(ECO1_PICTURES)/$(ECO1_IMAGE_NAME).png $(OPENROAD) -exit eco/eco1/image.tcl
	@test -s $(ECO1_PICTURES)/$(ECO1_IMAGE_NAME).png

# Close-up of the changed nets, over ECO1_IMAGE_AREA (x1 y1 x2 y2 in um) or their pins with 15 um around them
# The close-up runs with the viewer on, which highlighting and focusing nets need.
image-eco1-close:
	@for file in $(ECO1_IMAGE_DEF) $(ECO1_IMAGE_NETS); do \
		test -f $$file || { echo "image-eco1-close: FAIL, no $$file"; exit 1; }; done
	@mkdir -p $(ECO1_PICTURES) && rm -f $(ECO1_PICTURES)/$(ECO1_IMAGE_NAME)_close.png
	env $(ECO1_IMAGE_ENV) IMAGE_NETS=$(ECO1_IMAGE_NETS) IMAGE_AREA="$(ECO1_IMAGE_AREA)" \
		IMAGE_PNG=$(ECO1_PICTURES)/$(ECO1_IMAGE_NAME)_close.png $(OPENROAD) -gui -exit eco/eco1/image.tcl
	@test -s $(ECO1_PICTURES)/$(ECO1_IMAGE_NAME)_close.png
