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
