# Picture of the routed block for the documents, drawn by KLayout from the final DEF and scaled down: make image
#
# For a metal change, IMAGE_DIR names the changed block's folder and IMAGE_REPORT its edit report, whose spare
# cells are then marked with an inset for each cluster used.

IMAGE_DIR ?= $(FLOW_DIR)
IMAGE_REPORT ?=
IMAGE_TITLE ?= txf, routed block$(if $(OUTLINE_TAG), ($(OUTLINE) outline))
IMAGE_FILE := doc/txf$(OUTLINE_TAG)_layout.png

.PHONY: image

$(LAYOUT_STAMP_DIR)/image.sha: $(IMAGE_DIR)/final.odb FORCE
	$(call content_stamp,$(IMAGE_DIR)/final.def $(IMAGE_REPORT) flow/image.py,$(GDS_LEFS) $(IMAGE_TITLE))

$(IMAGE_FILE): $(LAYOUT_STAMP_DIR)/image.sha
	@rm -f $(IMAGE_DIR)/layout.png
	klayout -zz -r flow/image.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(IMAGE_DIR)/final.def \
	    -rd report='$(IMAGE_REPORT)' -rd title='$(IMAGE_TITLE)' -rd png=$(IMAGE_DIR)/layout.png -rd lef_files="$(GDS_LEFS)" \
	    > $(IMAGE_DIR)/image.log 2>&1 || { tail -20 $(IMAGE_DIR)/image.log; false; }
	convert $(IMAGE_DIR)/layout.png -resize 1200x -colors 32 -strip $@

image: $(IMAGE_FILE)

# Both outlines to one scale, the strip above the compact, for the README: make image_outlines
#
# Each outline's picture spans its drawing at 2400 pixels, so the compact's is scaled by the ratio of the two
# drawings' widths, which image.py prints as its extent.
OUTLINES_IMAGE := doc/txf_outlines.png
OUTLINES_IMAGE_WIDTH := 1200

.PHONY: image_outlines

image_outlines:
	$(MAKE) --no-print-directory OUTLINE=strip image
	$(MAKE) --no-print-directory OUTLINE=compact image
	@strip=$$(sed -n 's/^extent \([0-9.]*\) x .*/\1/p' build/flow/image.log); \
	compact=$$(sed -n 's/^extent \([0-9.]*\) x .*/\1/p' build/flow_compact/image.log); \
	test -n "$$strip" -a -n "$$compact" || { echo "image_outlines: an image log gives no extent"; exit 1; }; \
	width=$$(python3 -c "print(round($(OUTLINES_IMAGE_WIDTH) * $$compact / $$strip))"); \
	echo "image_outlines: strip $$strip um and compact $$compact um at $(OUTLINES_IMAGE_WIDTH) and $$width pixels"; \
	convert build/flow/layout.png -resize $(OUTLINES_IMAGE_WIDTH)x \
	    \( build/flow_compact/layout.png -resize $${width}x \) \
	    -background white -gravity northwest -splice 0x24 -append -colors 32 -strip $(OUTLINES_IMAGE)
