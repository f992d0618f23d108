# Final timing as sign-off reads it, each mode and corner in a session of its own of OpenROAD, after the final stage

TIMING_MODES := func shift
TIMING_CORNERS := slow typical fast
TIMING_VIEWS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner)))
FINAL_TIMING := $(FLOW_DIR)/reports/final_timing.txt

.PHONY: final_timing

$(LAYOUT_STAMP_DIR)/final_timing.sha: $(FLOW_DIR)/final.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/final.def $(FLOW_DIR)/8_eco.spef flow/common.tcl flow/timing_view.tcl $(SDC_FILES),$(TIMING_VIEWS) $(HOLD_MARGIN) $(CORE_CLK_PERIOD))

# The six sessions run side by side on two threads each.
$(FINAL_TIMING): private THREADS = 2
$(FINAL_TIMING): $(LAYOUT_STAMP_DIR)/final_timing.sha
	@rm -f $@
	@start=$$(date +%s); pids=""; \
	for view in $(TIMING_VIEWS); do \
	    mode=$${view%%_*}; corner=$${view#*_}; \
	    $(LAYOUT_ENV) CORNERS=$$corner TIMING_MODE=$$mode TIMING_NAME=final \
	        TIMING_DEF=$(FLOW_DIR)/final.def TIMING_SPEF=$(FLOW_DIR)/8_eco.spef \
	        openroad -threads $(THREADS) -no_init -no_splash -exit flow/timing_view.tcl \
	        > $(FLOW_DIR)/final_timing_$$view.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for view in $(TIMING_VIEWS); do \
	    test -s $(FLOW_DIR)/reports/final_$${view}_timing.txt || { tail -20 $(FLOW_DIR)/final_timing_$$view.log; failed=1; }; \
	done; \
	echo "final_timing $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/times.txt; \
	test $$failed = 0 || exit 1; \
	for view in $(TIMING_VIEWS); do head -2 $(FLOW_DIR)/reports/final_$${view}_timing.txt; done | awk 'NR == 1 || !/^mode /' > $@.new; \
	mv $@.new $@; cat $@

final_timing: $(FINAL_TIMING)

layout: final_timing
