# Power of the block on the workload: the breakdown of a sign-off run

POWER_WORK := build/power

# Breakdown of a sign-off run's power check, as tables for a run record: make power_breakdown
# POWER_SIGNOFF is the run's folder (report.json, power/, activity/), POWER_NETLIST the layout's netlist.
POWER_SIGNOFF ?= build/signoff/txf_eco
POWER_NETLIST ?= $(ECO_FLOW_DIR)/final.v
POWER_BREAKDOWN ?= $(POWER_WORK)/breakdown.rst
POWER_CELL_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))

define power_breakdown
	python3 scripts/power_breakdown.py --report $(1)/report.json --instances $(2) --netlist $(POWER_NETLIST) \
	    --activity $(POWER_SIGNOFF)/activity/activity.tcl --limits signoff/txf.limits.toml \
	    $(POWER_CELL_LIBERTY) $(wildcard $(POWER_SIGNOFF)/power/macro*.lib)
endef

.PHONY: power_breakdown power_breakdown_demo
power_breakdown: $(PLATFORM_DIR)/.built
	@mkdir -p $(dir $(POWER_BREAKDOWN))
	$(call power_breakdown,$(POWER_SIGNOFF),$(POWER_SIGNOFF)/power/instances.tsv) > $(POWER_BREAKDOWN).new
	@mv $(POWER_BREAKDOWN).new $(POWER_BREAKDOWN)
	@cat $(POWER_BREAKDOWN)

# Each damaged copy of the inputs must stop the breakdown: a table cut short, a table without its leakage
# column, and a report whose total is 0.5 mW off its groups.
POWER_DEMO := $(POWER_WORK)/breakdown_demo
power_breakdown_demo: $(PLATFORM_DIR)/.built
	@rm -rf $(POWER_DEMO) && mkdir -p $(POWER_DEMO)/short $(POWER_DEMO)/column $(POWER_DEMO)/total
	@head -n 100000 $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_DEMO)/short/instances.tsv
	@cut -f 1-4,6 $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_DEMO)/column/instances.tsv
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] += 0.5; \
	    json.dump(report, open(sys.argv[2], "w"))' $(POWER_SIGNOFF)/report.json $(POWER_DEMO)/total/report.json
	@cp $(POWER_SIGNOFF)/report.json $(POWER_DEMO)/short/ && cp $(POWER_SIGNOFF)/report.json $(POWER_DEMO)/column/
	@status=0; \
	for case in short column total; do \
	    instances=$(POWER_DEMO)/$$case/instances.tsv; \
	    test -f $$instances || instances=$(POWER_SIGNOFF)/power/instances.tsv; \
	    if $(call power_breakdown,$(POWER_DEMO)/$$case,$$instances) > $(POWER_DEMO)/$$case/out.rst 2> $(POWER_DEMO)/$$case/error.txt; \
	    then echo "power breakdown demo: FAIL, the $$case copy passed"; status=1; \
	    else echo "power breakdown demo: the $$case copy stopped it: $$(cat $(POWER_DEMO)/$$case/error.txt)"; fi; \
	done; \
	test $$status -eq 0 && echo "power breakdown demo: PASS"
