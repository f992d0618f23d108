# Hand-off views of the routed block, their read-back at a top level, and the integration figures

HANDOFF_DIR ?= build/handoff$(OUTLINE_TAG)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_PERIODS := $(foreach grade,$(GRADES),$(grade):$(GRADE_PERIOD_$(grade)))

# One set of Liberty views serves both grades. Their only value that moves with the period is core_clk's
# minimum_period, into which the view writer adds the setup uncertainty (3% of the period). The views are written
# at the 1.4 GHz grade's period, whose uncertainty is the larger, so that value is 2.75 ps high at 1.6 GHz and
# never low.
HANDOFF_LIBERTY_PERIOD := $(GRADE_PERIOD_1400)
HANDOFF_SOURCES := flow/common.tcl flow/abstract.tcl flow/handoff.tcl flow/handoff_sdc.tcl scripts/setup_platform.tcl \
    $(SDC_FILES) /opt/signoff/sdc.tcl tools/tools.mk $(VIEW_TOOL_TCL)

.PHONY: handoff check_handoff check_handoff_demo integration_figures $(addprefix check_handoff_,$(GRADES))

# Views: GDS, netlist, LEF abstract, the final extraction (the kit has one RC model, so it serves every corner),
# Liberty per corner, SDC per speed grade and mode, each corner, grade and mode in a session of its own, and the
# script that cuts the kit to the seven-layer stack
$(LAYOUT_STAMP_DIR)/handoff$(BLOCK_TAG).sha: $(BLOCK_DIR)/final.gds FORCE
	$(call content_stamp,$(BLOCK_DIR)/final.def $(BLOCK_DIR)/final.v $(BLOCK_DIR)/final.gds $(BLOCK_DIR)/$(BLOCK_STAGE).spef $(HANDOFF_SOURCES) \
	    $(STAMP_DIR)/platform.sha,$(HANDOFF_CORNERS) $(HANDOFF_MODES) $(HANDOFF_PERIODS) $(HANDOFF_LIBERTY_PERIOD))

$(HANDOFF_DIR)/.built: $(LAYOUT_STAMP_DIR)/handoff$(BLOCK_TAG).sha
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(BLOCK_DIR)/final.gds $(HANDOFF_DIR)/txf.gds
	cp $(BLOCK_DIR)/final.v $(HANDOFF_DIR)/txf.v
	cp scripts/setup_platform.tcl $(HANDOFF_DIR)/setup_platform.tcl
	cp $(BLOCK_DIR)/$(BLOCK_STAGE).spef $(HANDOFF_DIR)/txf.spef
	$(LAYOUT_ENV) FLOW_DIR=$(BLOCK_DIR) HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT_RUN) flow/abstract.tcl \
	    > $(BLOCK_DIR)/handoff_abstract.log 2>&1 || { tail -30 $(BLOCK_DIR)/handoff_abstract.log; false; }
	for corner in $(HANDOFF_CORNERS); do \
	    $(LAYOUT_ENV) FLOW_DIR=$(BLOCK_DIR) HANDOFF_DIR=$(HANDOFF_DIR) CORNERS=$$corner CORE_CLK_PERIOD=$(HANDOFF_LIBERTY_PERIOD) \
	        $(LAYOUT_RUN) flow/handoff.tcl \
	        > $(BLOCK_DIR)/handoff_$$corner.log 2>&1 || { tail -30 $(BLOCK_DIR)/handoff_$$corner.log; exit 1; }; \
	done
	for grade in $(HANDOFF_PERIODS); do \
	    for mode in $(HANDOFF_MODES); do \
	        $(LAYOUT_ENV) FLOW_DIR=$(BLOCK_DIR) HANDOFF_DIR=$(HANDOFF_DIR) CORNERS="$(HANDOFF_CORNERS)" \
	            HANDOFF_GRADE=$${grade%%:*} CORE_CLK_PERIOD=$${grade#*:} HANDOFF_MODE=$$mode \
	            $(LAYOUT_RUN) flow/handoff_sdc.tcl > $(BLOCK_DIR)/handoff_sdc_$${grade%%:*}_$$mode.log 2>&1 \
	            || { tail -30 $(BLOCK_DIR)/handoff_sdc_$${grade%%:*}_$$mode.log; exit 1; }; \
	    done; \
	done
	touch $@

handoff: $(HANDOFF_DIR)/.built

# Read-back at a top level: the views against each other, the RTL and the routed block, the pins against the
# outline's pin table (for the strip, release 1.1's, whose pins it keeps), and the Liberty views against flat timing at every corner under
# one speed grade's SDC. make check_handoff reads back both grades.
HANDOFF_CHECK_DIR ?= $(CHECK_DIR)/handoff
HANDOFF_PIN_TABLE ?= $(PIN_PLAN)
HANDOFF_STA = sta -threads $(CHECK_THREADS) -no_splash -exit
HANDOFF_OPENROAD = openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit
HANDOFF_CHECK = python3 scripts/check_handoff.py --def $(BLOCK_DIR)/final.def --rtl $(BLOCK_RTL_TOP) --platform $(PLATFORM_DIR) \
    --sta "$(HANDOFF_STA)" --openroad "$(HANDOFF_OPENROAD)" --pin-table $(HANDOFF_PIN_TABLE)

$(addprefix check_handoff_,$(GRADES)): check_handoff_%: $(HANDOFF_DIR)/.built
	@mkdir -p $(HANDOFF_CHECK_DIR)_$*
	@rm -f $(HANDOFF_CHECK_DIR)_$*/status
	@{ $(HANDOFF_CHECK) --grade $* --period $(GRADE_PERIOD_$*) --views $(HANDOFF_DIR) --work $(HANDOFF_CHECK_DIR)_$* \
	    --figures $(HANDOFF_CHECK_DIR)_$*/figures.json; echo $$? > $(HANDOFF_CHECK_DIR)_$*/status; } 2>&1 \
	    | tee $(HANDOFF_CHECK_DIR)_$*/check.log
	@exit $$(cat $(HANDOFF_CHECK_DIR)_$*/status 2>/dev/null || echo 1)

check_handoff:
	@status=0; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory check_handoff_$$grade || status=1; done; \
	exit $$status

# The read-back seen to fail: a copy of the views with one pin moved to M3, another moved along its edge and one
# setup arc left out of the slow view, read back at the slow corner under the 1.4 GHz grade's SDC. It passes when
# the read-back fails on exactly those three damages.
HANDOFF_DEMO_DIR ?= $(CHECK_DIR)/handoff_demo

check_handoff_demo: $(HANDOFF_DIR)/.built
	@rm -rf $(HANDOFF_DEMO_DIR)
	@python3 scripts/damage_handoff.py copy $(HANDOFF_DIR) $(HANDOFF_DEMO_DIR)/views
	@$(HANDOFF_CHECK) --grade 1400 --period $(GRADE_PERIOD_1400) --views $(HANDOFF_DEMO_DIR)/views --work $(HANDOFF_DEMO_DIR) \
	    --corners slow > $(HANDOFF_DEMO_DIR)/check.log 2>&1; echo "read-back of the damaged views: exit $$?"
	@grep -E '^(FAIL|handoff check:)' $(HANDOFF_DEMO_DIR)/check.log
	@python3 scripts/damage_handoff.py verify $(HANDOFF_DEMO_DIR)/check.log

# The read-back's figures in the integration notes, from a read-back of each grade that passed
integration_figures:
	@for grade in $(GRADES); do \
	    test "$$(cat $(HANDOFF_CHECK_DIR)_$$grade/status 2>/dev/null)" = 0 \
	        || { echo "integration_figures: no passing make check_handoff_$$grade"; exit 1; }; \
	done
	python3 scripts/integration_figures.py $(if $(OUTLINE_TAG),--prefix $(OUTLINE)_) $(FLOW_DIR)/reports/scan_chains.txt doc/integration.rst \
	    $(foreach grade,$(GRADES),$(HANDOFF_CHECK_DIR)_$(grade)/figures.json)
