# Static drop of the routed block in OpenROAD, ahead of sign-off's ir check: make ir_estimate

IR_NETS := VDD VSS
IR_LIMIT_MV := 15
# The stage whose DEF is judged: final, or 5_detail_place for a placement, whose report goes to reports/ir_STAGE
IR_STAGE ?= final
IR_REPORTS = $(FLOW_DIR)/reports$(if $(filter final,$(IR_STAGE)),,/ir_$(IR_STAGE))

# OpenROAD runs the solver. On the block with the old grid, the router's own analyze_power_grid read 34 or 123 mV,
# as the SRAMs' power was set, where OpenROAD read 86 mV and sign-off 88 mV. One session a net, both at once; the
# solver runs on one thread.
.PHONY: ir_estimate
ir_estimate: $(FLOW_DIR)/$(IR_STAGE).odb
	@pids=""; for net in $(IR_NETS); do \
	    rm -f $(IR_REPORTS)/ir_$$net.txt; \
	    (IR_NET=$$net IR_LIMIT_MV=$(IR_LIMIT_MV) IR_STAGE=$(IR_STAGE) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) \
	        openroad -threads 1 -no_init -no_splash -exit flow/ir_estimate.tcl > $(FLOW_DIR)/ir_$(IR_STAGE)_$$net.log 2>&1) & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for net in $(IR_NETS); do \
	    if grep -q '^Error' $(FLOW_DIR)/ir_$(IR_STAGE)_$$net.log; then status=1; tail -5 $(FLOW_DIR)/ir_$(IR_STAGE)_$$net.log; fi; \
	    head -2 $(IR_REPORTS)/ir_$$net.txt 2>/dev/null || { echo "no report for $$net"; status=1; }; \
	done; \
	exit $$status
