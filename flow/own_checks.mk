# The project's own checks beside sign-off: make own_checks

CHECK_DIR ?= build/checks$(OUTLINE_TAG)
CHECK_THREADS ?= 4
CELL_MODEL_DIR := $(CHECK_DIR)/cells
KIT_CELLS = $(PLATFORM_SOURCE)/verilog/stdcell

# Layout under test: the routed block's final database. Its netlist is written here (PLACED_NETLIST can name
# the flow's own final.v instead).
PLACED_DB ?= $(BLOCK_DIR)/final.odb
PLACED_NETLIST ?= $(CHECK_DIR)/txf_placed.v
TARGET_DEF ?= $(PLACED_DB:.odb=.def)
STITCH_REPORT ?= $(FLOW_DIR)/reports/scan_chains.txt

include tools/checks.mk

# The clock check and the hand-off read-back time the ports with core_clk's period, so they run once for each
# speed grade.
# The metal-change demos and the base checksum belong to the strip, whose signed-off base takes metal changes.
OWN_CHECKS := check_reset4 check_scan check_equiv check_targets check_layers check_floorplan check_scan_rules_demo check_sram_gates_demo \
    check_routed check_power_sources $(addprefix check_clocks_,$(GRADES)) $(addprefix check_handoff_,$(GRADES)) check_handoff_demo \
    $(if $(OUTLINE_TAG),,check_eco_wiring_demo check_eco_map_demo eco_base_check_demo)

.PHONY: own_checks check_reset4 check_scan check_targets check_layers check_clocks $(addprefix check_clocks_,$(GRADES))

own_checks:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/verdicts.txt
	@for check in $(OWN_CHECKS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$check; then verdict=PASS; else verdict=FAIL; fi; \
	    echo "$$check $$verdict $$(( $$(date +%s) - start )) s" >> $(CHECK_DIR)/verdicts.txt; \
	done
	@cat $(CHECK_DIR)/verdicts.txt
	@passed=$$(grep -c ' PASS ' $(CHECK_DIR)/verdicts.txt); failed=$$(grep -c ' FAIL ' $(CHECK_DIR)/verdicts.txt); \
	echo "own checks: $$passed passed, $$failed failed"; test "$$failed" -eq 0 -a "$$passed" -gt 0

# Kit cells under the LVT and SLVT names, once as they are and once without the clock gate
$(CELL_MODEL_DIR)/cells.f $(CELL_MODEL_DIR)/cells_gate_shut.f &: scripts/cell_models.py
	python3 scripts/cell_models.py $(KIT_CELLS) $(CELL_MODEL_DIR)/cells.v
	python3 scripts/cell_models.py --leave-out ICGx1 $(KIT_CELLS) $(CELL_MODEL_DIR)/cells_gate_shut.v

# Four-state reset
check_reset4: $(BLOCK_NETLIST) $(CELL_MODEL_DIR)/cells.f $(CELL_MODEL_DIR)/cells_gate_shut.f
	SIM="$(SIM_FOUR_STATE)" GATE_SIM="$(SIM_GATES)" NETLIST=$(BLOCK_NETLIST) CELL_MODELS=$(CELL_MODEL_DIR) \
	    CHECK_OUT=$(CHECK_DIR) sh tests/reset4/run.sh

# Scan shift through every chain
$(CHECK_DIR)/txf_placed.v: $(PLACED_DB)
	@mkdir -p $(@D)
	NETLIST_DB=$(PLACED_DB) NETLIST_OUT=$@ $(LAYOUT_RUN) scripts/write_netlist.tcl > $(CHECK_DIR)/write_netlist.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/write_netlist.log; rm -f $@; false; }

check_scan: $(PLACED_NETLIST) $(CELL_MODEL_DIR)/cells.f
	GATE_SIM="$(SIM_GATES)" SCAN_NETLIST=$(PLACED_NETLIST) STITCH_REPORT=$(STITCH_REPORT) KIT_CELLS=$(KIT_CELLS) \
	    CELL_MODELS=$(CELL_MODEL_DIR) CHECK_OUT=$(CHECK_DIR) sh tests/scan/run.sh

# SLVT share and utilization
check_targets: $(PLACED_DB)
	TARGET_DEF=$(TARGET_DEF) PLATFORM_DIR=$(PLATFORM_DIR) OUTLINE_FILE=$(OUTLINE_FILE) \
	    openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/check_targets.tcl

# No shape above M7 in the LEF abstract and the GDS
check_layers:
	python3 scripts/check_layers.py $(HANDOFF_DIR)/txf.lef $(HANDOFF_DIR)/txf.gds

# Clock trees of the final block: insertion, skew over every sink with the SRAMs, port-path registers
# The final stage writes the ECO's database again unchanged, so the ECO's extraction is the final block's.
# OpenROAD refuses the router's database (a newer schema), so the check runs in the layout tool.
CLOCK_DB ?= $(BLOCK_DIR)/final.odb
CLOCK_SPEF ?= $(BLOCK_DIR)/$(BLOCK_STAGE).spef
# The plan keeps core_clk skew over all sinks, SRAM clock pins included, within 22 ps.
CLOCK_SKEW_LIMIT ?= 22

# core_clk's period is given on the command line of the session alone, since the layout's stamps hold the flow's
# own period and a target-specific value would pass on to the database's rule.
$(addprefix check_clocks_,$(GRADES)): private THREADS = $(CHECK_THREADS)
$(addprefix check_clocks_,$(GRADES)): check_clocks_%: $(CLOCK_DB)
	@mkdir -p $(CHECK_DIR)
	@CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(FLOW_SDC) \
	    OUTLINE_FILE=$(OUTLINE_FILE) \
	    CORE_CLK_PERIOD=$(GRADE_PERIOD_$*) $(LAYOUT_RUN) scripts/check_clocks.tcl > $(CHECK_DIR)/clocks_$*.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|clock|core_clk|mdm_clk|apb_clk) ' $(CHECK_DIR)/clocks_$*.log; \
	grep -q '^clock check: ' $(CHECK_DIR)/clocks_$*.log || tail -20 $(CHECK_DIR)/clocks_$*.log; \
	echo "log $(CHECK_DIR)/clocks_$*.log"; exit $$status

check_clocks:
	@status=0; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory check_clocks_$$grade || status=1; done; \
	exit $$status
