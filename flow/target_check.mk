# Floorplan and scan targets of the placed block, also run by CI

FLOORPLAN_CHECK = FLOORPLAN_DEF=$(FLOW_DIR)/5_detail_place.def PLATFORM_DIR=$(PLATFORM_DIR) OUTLINE_FILE=$(OUTLINE_FILE) \
    openroad -threads $(THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: check_floorplan
check_floorplan: $(FLOW_DIR)/5_detail_place.odb
	$(FLOORPLAN_CHECK)

# Worst core_clk paths of the placed block, by RTL unit
.PHONY: path_report
path_report: $(FLOW_DIR)/5_detail_place.odb
	$(LAYOUT_ENV) $(LAYOUT_RUN) flow/path_report.tcl > $(FLOW_DIR)/path_report.log 2>&1 || { tail -20 $(FLOW_DIR)/path_report.log; false; }

# Routed block: router violations, slack, electrical counts, macros, supply pins and unrouted nets,
# each allowed only where signoff/pending lists it
ROUTED_CHECK = ROUTED_DEF=$(BLOCK_DIR)/final.def REPORTS=$(BLOCK_DIR)/reports ROUTED_STAGE=$(BLOCK_STAGE) PLATFORM_DIR=$(PLATFORM_DIR) \
    openroad -threads $(THREADS) -no_init -no_splash -exit scripts/check_routed.tcl

.PHONY: check_routed
check_routed: $(BLOCK_DIR)/final.odb
	$(ROUTED_CHECK)

# The scan rules seen to fail: damaged copies of the placed block (a plain flop, a scan flop off the chains, a
# chain flop on another clock, an SE pin off scan_en), each of which must fail the floorplan check's item and the
# stitch's rules, while the clean copy passes both
.PHONY: check_scan_rules_demo
check_scan_rules_demo: $(FLOW_DIR)/5_detail_place.odb
	LAYOUT_RUN="$(LAYOUT_RUN)" FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) OUTLINE_FILE=$(OUTLINE_FILE) CHECK_OUT=$(CHECK_DIR) sh tests/scan_rules/run.sh

# The SRAM gate rule seen to fail: copies of the placed block with an SRAM clock pin on its gate's input net or
# on another wrapper's gate must fail the floorplan check's item, while the clean copy passes
.PHONY: check_sram_gates_demo
check_sram_gates_demo: $(FLOW_DIR)/5_detail_place.odb $(FLOW_DIR)/final.odb
	LAYOUT_RUN="$(LAYOUT_RUN)" FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) OUTLINE_FILE=$(OUTLINE_FILE) CHECK_OUT=$(CHECK_DIR) sh tests/sram_gates/run.sh
