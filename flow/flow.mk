# Implementation flow: seven-layer platform, synthesis and layout to GDS

SYNTH_DIR := build/synth

# Outlines: the strip of releases 1.0 to 1.3 and the compact derivative of release 2.0, built from one netlist.
# OUTLINE selects one; its file holds every number in which the outlines differ, and its layout, stamps, views,
# checks and sign-off runs go to folders of their own, so that building one never rebuilds or overwrites the other.
# The strip's folders keep their names.
OUTLINES := strip compact
OUTLINE ?= strip
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE is '$(OUTLINE)'; the outlines are $(OUTLINES))
endif
OUTLINE_FILE := flow/outline_$(OUTLINE).tcl
OUTLINE_TAG := $(if $(filter strip,$(OUTLINE)),,_$(OUTLINE))
outline_value = $(shell tclsh scripts/outline_value.tcl $(OUTLINE_FILE) $(1))
FLOW_DIR := build/flow$(OUTLINE_TAG)
LAYOUT_STAMP_DIR := $(STAMP_DIR)$(OUTLINE_TAG)

DESIGN_JSON ?= design.json
DESIGN_FILES ?= $(shell tclsh scripts/design_files.tcl files $(DESIGN_JSON))
DESIGN_INCLUDES ?= $(shell tclsh scripts/design_files.tcl inc $(DESIGN_JSON))
NETLIST := $(SYNTH_DIR)/txf.v

SDC_FILES := constraints/txf_func.sdc constraints/txf_shift.sdc constraints/txf_common.sdc
FLOW_SDC := constraints/txf_func.sdc

# Speed grades: core_clk's period in ps. One layout serves both, closed against the faster grade, and each
# grade's checks and views set their own period.
GRADES := 1400 1600
GRADE_PERIOD_1400 := 714.3
GRADE_PERIOD_1600 := 625
CORE_CLK_PERIOD ?= $(GRADE_PERIOD_1600)
export CORE_CLK_PERIOD
SLVT_MAX_PCT := 32

# Scan swap and stitch scripts, sourced before and after global placement when set, and the spare cells between
SCAN_SWAP_TCL ?= flow/scan_swap.tcl
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl
SCAN_RULES_TCL := flow/scan_rules.tcl
SPARE_CELLS_TCL ?= flow/spare_cells.tcl

.PHONY: synth floorplan power_grid tapcell global_place detail_place cts route eco final gds layout clean_flow

# Seconds a stage took, kept beside its log
define timed
	@start=$$(date +%s); $(1); status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/times.txt; exit $$status
endef

# Synthesis
$(STAMP_DIR)/synth.sha: $(PLATFORM_DIR)/.built FORCE
	@test -n "$(DESIGN_FILES)" || { echo "no design sources from $(DESIGN_JSON)"; exit 1; }
	$(call content_stamp,$(DESIGN_FILES) tools/synth.tcl $(SDC_FILES) $(STAMP_DIR)/platform.sha,$(DESIGN_INCLUDES) $(SLVT_MAX_PCT) $(CORE_CLK_PERIOD))

$(NETLIST): $(STAMP_DIR)/synth.sha
	@mkdir -p $(SYNTH_DIR) $(FLOW_DIR)
	$(call timed,PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=txf SYNTH_FILES="$(DESIGN_FILES)" \
	    SYNTH_INCLUDE_DIRS="$(DESIGN_INCLUDES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SYNTH_DIR) \
	    SLVT_MAX_PCT=$(SLVT_MAX_PCT) $(SYNTHESIS_RUN) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; false; },synth)

synth: $(NETLIST)

# Hold slack (ps) that the routed block keeps at every corner and mode, as sign-off reads it. A chip's flat timing
# reads hold inside a block several ps worse than the block alone. The block must keep 12 ps. The ECO's hold cells
# are sized from one reading before the reroute around them, which moves slacks by a little, and a margin of 12 left
# 11.999 ps at the fast corner, so the flow aims 1 ps higher.
HOLD_MARGIN := 13

# Pin places, layers and shapes that the floorplan places: release 1.1's for the strip
PIN_PLAN := $(call outline_value,pin_table)
ifeq ($(PIN_PLAN),)
$(error no pin table from $(OUTLINE_FILE))
endif

# Layout stages: database, script, input
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) NETLIST=$(NETLIST) \
    SCAN_SWAP_TCL=$(SCAN_SWAP_TCL) SCAN_STITCH_TCL=$(SCAN_STITCH_TCL) SPARE_CELLS_TCL=$(SPARE_CELLS_TCL) \
    HOLD_MARGIN=$(HOLD_MARGIN) OUTLINE_FILE=$(OUTLINE_FILE)

define layout_stage
$(LAYOUT_STAMP_DIR)/$(1).sha: $(3) FORCE
	$$(call content_stamp,$(3) flow/common.tcl flow/extract.tcl flow/timing_view.tcl flow/$(2).tcl $(SDC_FILES) \
	    $(SCAN_SWAP_TCL) $(SCAN_STITCH_TCL) $(SCAN_RULES_TCL) $(SPARE_CELLS_TCL) $(PIN_PLAN) $(OUTLINE_FILE) tools/tools.mk \
	    $(STAMP_DIR)/platform.sha,$(HOLD_MARGIN) $(CORE_CLK_PERIOD))

$(FLOW_DIR)/$(1).odb: $(LAYOUT_STAMP_DIR)/$(1).sha
	@mkdir -p $(FLOW_DIR)/reports
	$$(call timed,$(LAYOUT_ENV) $$(LAYOUT_RUN) flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/$(1).log; false; },$(1))

$(2): $(FLOW_DIR)/$(1).odb
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(NETLIST)))
$(eval $(call layout_stage,2_power_grid,power_grid,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_tapcell,tapcell,$(FLOW_DIR)/2_power_grid.odb))
$(eval $(call layout_stage,4_global_place,global_place,$(FLOW_DIR)/3_tapcell.odb))
$(eval $(call layout_stage,5_detail_place,detail_place,$(FLOW_DIR)/4_global_place.odb))
$(eval $(call layout_stage,6_cts,cts,$(FLOW_DIR)/5_detail_place.odb))
$(eval $(call layout_stage,7_route,route,$(FLOW_DIR)/6_cts.odb))
$(eval $(call layout_stage,8_eco,eco,$(FLOW_DIR)/7_route.odb))
$(eval $(call layout_stage,final,final,$(FLOW_DIR)/8_eco.odb))

# The router runs on eight threads
$(FLOW_DIR)/7_route.odb $(FLOW_DIR)/8_eco.odb: private THREADS = 8

# GDS: the final DEF with the cells' layouts, streamed by KLayout through the platform's layer map
GDS_LEFS := asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef
GDS_CELLS := asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds
GDS_EMPTY := fake(ram|regfile)_.*

$(LAYOUT_STAMP_DIR)/gds.sha: $(FLOW_DIR)/final.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/final.def flow/stream_gds.py $(STAMP_DIR)/platform.sha,$(GDS_LEFS) $(GDS_CELLS) $(GDS_EMPTY))

$(FLOW_DIR)/final.gds: $(LAYOUT_STAMP_DIR)/gds.sha
	$(call timed,klayout -zz -r flow/stream_gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(FLOW_DIR)/final.def \
	    -rd gds_file=$@ -rd top=txf -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" -rd allow_empty='$(GDS_EMPTY)' \
	    > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; false; },gds)

gds: $(FLOW_DIR)/final.gds

layout: gds

# Routed block that the hand-off views and the own checks read: the base by default. A metal change's targets
# point these at the changed block.
BLOCK_DIR ?= $(FLOW_DIR)
BLOCK_STAGE ?= 8_eco
BLOCK_NETLIST ?= $(NETLIST)
BLOCK_DESIGN_FILES ?= $(DESIGN_FILES)
BLOCK_RTL_TOP ?= rtl/txf.sv
BLOCK_TAG ?=

clean_flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMP_DIR) $(LAYOUT_STAMP_DIR) $(HANDOFF_DIR)
