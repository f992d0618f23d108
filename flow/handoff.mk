# Hand-off views of the routed block

HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SOURCES := flow/common.tcl flow/abstract.tcl flow/handoff.tcl flow/handoff_sdc.tcl scripts/setup_platform.tcl \
    $(SDC_FILES) /opt/signoff/sdc.tcl tools/tools.mk

.PHONY: handoff

# Views: GDS, netlist, LEF abstract with one extraction, Liberty per corner and SDC per mode, each corner and mode in
# a session of its own, and the script that cuts the kit to the seven-layer stack
$(STAMP_DIR)/handoff.sha: $(FLOW_DIR)/final.gds FORCE
	$(call content_stamp,$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.gds $(HANDOFF_SOURCES) \
	    $(STAMP_DIR)/platform.sha,$(HANDOFF_CORNERS) $(HANDOFF_MODES))

$(HANDOFF_DIR)/.built: $(STAMP_DIR)/handoff.sha
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/txf.gds
	cp $(FLOW_DIR)/final.v $(HANDOFF_DIR)/txf.v
	cp scripts/setup_platform.tcl $(HANDOFF_DIR)/setup_platform.tcl
	$(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT_RUN) flow/abstract.tcl > $(FLOW_DIR)/handoff_abstract.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/handoff_abstract.log; false; }
	for corner in $(HANDOFF_CORNERS); do \
	    $(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF_DIR) CORNERS=$$corner $(LAYOUT_RUN) flow/handoff.tcl \
	        > $(FLOW_DIR)/handoff_$$corner.log 2>&1 || { tail -30 $(FLOW_DIR)/handoff_$$corner.log; exit 1; }; \
	done
	for mode in $(HANDOFF_MODES); do \
	    $(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF_DIR) CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODE=$$mode $(LAYOUT_RUN) \
	        flow/handoff_sdc.tcl > $(FLOW_DIR)/handoff_sdc_$$mode.log 2>&1 \
	        || { tail -30 $(FLOW_DIR)/handoff_sdc_$$mode.log; exit 1; }; \
	done
	touch $@

handoff: $(HANDOFF_DIR)/.built

