# Power of a stage on the workload's activity, ahead of sign-off's power check:
# make power_estimate POWER_STAGE=place|cts|final

POWER_STAGE ?= final
POWER_DIR ?= $(FLOW_DIR)
POWER_WORK := build/power

# Speed grade (1400 or 1600): its design file sets the workload's period, its limits the goal.
POWER_GRADE ?= 1600
POWER_DESIGN_JSON = $(or $(word 2,$(subst :, ,$(filter $(POWER_GRADE):%,1400:design.json 1600:design_1600.json))), \
    $(error POWER_GRADE is 1400 or 1600, not $(POWER_GRADE)))
POWER_LIMITS = $(if $(filter 1600,$(POWER_GRADE)),signoff/txf_1600.limits.toml,signoff/txf.limits.toml)

include tools/activity.mk

# Stage databases: the flow writes a DEF beside each one
POWER_STAGE_NAME = $(or $(word 2,$(subst :, ,$(filter $(POWER_STAGE):%,place:5_detail_place cts:6_cts final:final))), \
    $(error POWER_STAGE is place, cts or final, not $(POWER_STAGE)))
POWER_DEF ?= $(POWER_DIR)/$(POWER_STAGE_NAME).def
# A routed stage is read with its extracted parasitics, the others with parasitics estimated from placement.
POWER_SPEF ?= $(if $(filter final,$(POWER_STAGE)),$(POWER_DIR)/8_eco.spef)
POWER_REPORT = $(POWER_DIR)/reports/power_$(POWER_STAGE)_$(POWER_GRADE).txt
# Sign-off's report.json of the same layout, when its figures should stand beside the estimate
POWER_REFERENCE ?=

# The testbench's workload run, at the first clock's period, as sign-off runs it for power
POWER_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(POWER_DESIGN_JSON)"))["bench"]["top"])')
POWER_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN_JSON)"))["bench"]["files"]))')
POWER_PLUSARGS := $(shell python3 -c 'import json; design = json.load(open("$(POWER_DESIGN_JSON)")); \
    print(next(run for run in design["bench"]["plusargs"] if "workload" in run), \
    "+period_ns=%s" % design["clocks"][0]["period_ns"])')
POWER_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(POWER_DESIGN_JSON)"))["clocks"]))')
# Models of the SRAMs and of the kit cells that the RTL instantiates
POWER_MODELS := $(wildcard models/*.sv)
POWER_CASES := $(shell find tests/cases -type f | sort)

# The SRAMs' stated power (mW), from the specification's limits
POWER_STATED_MW := $(shell python3 -c 'import tomllib; \
    print(" ".join(f"{k} {v}" for k, v in tomllib.load(open("$(POWER_LIMITS)", "rb"))["power"]["macro_mw"].items()))')

# The specification's goal for the workload's power (mW)
POWER_GOAL_MW := $(shell python3 -c 'import tomllib; \
    print(next(goal["max"] for goal in tomllib.load(open("$(POWER_LIMITS)", "rb"))["goal"] if goal["figure"] == "power_mw"))')

POWER_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))) \
    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Workload activity of the RTL, built again only when the sources, the testbench or its data change
WORKLOAD_ACTIVITY = $(POWER_WORK)/workload_activity_$(POWER_GRADE).tsv

$(STAMP_DIR)/workload_activity_$(POWER_GRADE).sha: FORCE
	$(call content_stamp,$(DESIGN_FILES) $(POWER_BENCH_FILES) $(POWER_MODELS) $(POWER_CASES) tools/activity.mk \
	    tools/tools.mk scripts/saif_activity.py,$(POWER_PLUSARGS))

$(WORKLOAD_ACTIVITY): $(STAMP_DIR)/workload_activity_$(POWER_GRADE).sha
	@mkdir -p $(POWER_WORK)
	@printf '%s\n' $(DESIGN_FILES) $(POWER_MODELS) $(POWER_BENCH_FILES) > $(POWER_WORK)/workload_$(POWER_GRADE).f
	@rm -f $(POWER_WORK)/workload_$(POWER_GRADE).saif
	$(call WORKLOAD_SIMULATION,$(POWER_WORK)/workload_$(POWER_GRADE).f,$(POWER_WORK)/workload_$(POWER_GRADE).saif) > $(POWER_WORK)/workload_$(POWER_GRADE).log 2>&1 \
	    || { tail -20 $(POWER_WORK)/workload_$(POWER_GRADE).log; false; }
	@test "$$(grep -v '^- ' $(POWER_WORK)/workload_$(POWER_GRADE).log | tail -n 1)" = "BENCH PASS" \
	    || { echo "workload: the testbench did not pass, see $(POWER_WORK)/workload_$(POWER_GRADE).log"; false; }
	python3 scripts/saif_activity.py $(POWER_WORK)/workload_$(POWER_GRADE).saif $(POWER_BENCH_TOP).dut $@

workload_activity: $(WORKLOAD_ACTIVITY)

# The stage of the flow's own build is made first; a stage elsewhere (POWER_DIR) must exist.
POWER_STAGE_DB = $(if $(filter $(FLOW_DIR),$(POWER_DIR)),$(FLOW_DIR)/$(POWER_STAGE_NAME).odb)

.PHONY: power_estimate workload_activity power_activity_demo
power_estimate: $(WORKLOAD_ACTIVITY) $(POWER_STAGE_DB)
	@for file in $(POWER_DEF) $(POWER_SPEF) $(POWER_REFERENCE); do \
	    test -f $$file || { echo "power_estimate: no $$file"; exit 1; }; \
	done
	@mkdir -p $(POWER_DIR)/reports
	@rm -f $(POWER_REPORT)
	python3 scripts/netlist_activity.py --def $(POWER_DEF) --activity $(WORKLOAD_ACTIVITY) \
	    $(foreach clock,$(POWER_CLOCKS),--clock $(clock)) $(POWER_LIBERTY) $(POWER_DIR)/power_$(POWER_STAGE)_$(POWER_GRADE)_pins.tsv
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(FLOW_SDC) CORE_CLK_PERIOD=$(GRADE_PERIOD_$(POWER_GRADE)) POWER_STAGE=$(POWER_STAGE) POWER_DEF=$(POWER_DEF) \
	    POWER_SPEF="$(POWER_SPEF)" POWER_ACTIVITY=$(POWER_DIR)/power_$(POWER_STAGE)_$(POWER_GRADE)_pins.tsv \
	    POWER_STATED_MW="$(POWER_STATED_MW)" POWER_GOAL_MW=$(POWER_GOAL_MW) POWER_REFERENCE="$(POWER_REFERENCE)" \
	    POWER_REPORT=$(POWER_REPORT) THREADS=$(THREADS) openroad -threads $(THREADS) -no_init -no_splash -exit flow/power_estimate.tcl \
	    > $(POWER_DIR)/power_$(POWER_STAGE)_$(POWER_GRADE).log 2>&1 || { tail -20 $(POWER_DIR)/power_$(POWER_STAGE)_$(POWER_GRADE).log; false; }
	@cat $(POWER_REPORT)

# A table of another design's activity must stop the estimate: the workload's with the corrector's bits left out
power_activity_demo: $(WORKLOAD_ACTIVITY)
	@test -f $(POWER_DEF) || { echo "power_activity_demo: no $(POWER_DEF)"; exit 1; }
	@mkdir -p $(POWER_WORK)/activity_demo
	@grep -v '^u_corrector\.' $(WORKLOAD_ACTIVITY) > $(POWER_WORK)/activity_demo/activity.tsv
	@if python3 scripts/netlist_activity.py --def $(POWER_DEF) --activity $(POWER_WORK)/activity_demo/activity.tsv \
	        $(foreach clock,$(POWER_CLOCKS),--clock $(clock)) $(POWER_LIBERTY) $(POWER_WORK)/activity_demo/pins.tsv \
	        > $(POWER_WORK)/activity_demo/out.txt 2>&1; then \
	    echo "power activity demo: FAIL, the table without the corrector passed"; false; \
	else echo "power activity demo: PASS, $$(tail -1 $(POWER_WORK)/activity_demo/out.txt)"; fi

# Breakdown of a sign-off run's power check, as tables for a run record: make power_breakdown
# POWER_SIGNOFF is the run's folder (report.json, power/, activity/), POWER_NETLIST the layout's netlist.
POWER_SIGNOFF ?= build/signoff/txf$(OUTLINE_TAG)
POWER_NETLIST ?= $(FLOW_DIR)/final.v
POWER_BREAKDOWN ?= $(POWER_WORK)/breakdown.rst
POWER_CELL_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))

define power_breakdown
	python3 scripts/power_breakdown.py --report $(1)/report.json --instances $(2) --netlist $(POWER_NETLIST) \
	    --activity $(POWER_SIGNOFF)/activity/activity.tcl --limits $(POWER_LIMITS) \
	    $(POWER_CELL_LIBERTY) $(wildcard $(POWER_SIGNOFF)/power/macro*.lib)
endef

.PHONY: power_breakdown power_breakdown_demo
power_breakdown: $(PLATFORM_DIR)/.built
	@mkdir -p $(dir $(POWER_BREAKDOWN))
	$(call power_breakdown,$(POWER_SIGNOFF),$(POWER_SIGNOFF)/power/instances.tsv) > $(POWER_BREAKDOWN).new
	@mv $(POWER_BREAKDOWN).new $(POWER_BREAKDOWN)
	@cat $(POWER_BREAKDOWN)

# The breakdown must pass on the run's own inputs, and each damaged copy must stop it: a table cut short, a
# table without its leakage column, and a report whose total is 0.5 mW off its groups.
POWER_DEMO := $(POWER_WORK)/breakdown_demo
power_breakdown_demo: $(PLATFORM_DIR)/.built
	@rm -rf $(POWER_DEMO) && mkdir -p $(POWER_DEMO)/short $(POWER_DEMO)/column $(POWER_DEMO)/total
	@head -n 100000 $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_DEMO)/short/instances.tsv
	@cut -f 1-4,6 $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_DEMO)/column/instances.tsv
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] += 0.5; \
	    json.dump(report, open(sys.argv[2], "w"))' $(POWER_SIGNOFF)/report.json $(POWER_DEMO)/total/report.json
	@cp $(POWER_SIGNOFF)/report.json $(POWER_DEMO)/short/ && cp $(POWER_SIGNOFF)/report.json $(POWER_DEMO)/column/
	@$(call power_breakdown,$(POWER_SIGNOFF),$(POWER_SIGNOFF)/power/instances.tsv) > $(POWER_DEMO)/whole.rst \
	    || { echo "power breakdown demo: FAIL, the run's own inputs stopped it"; false; }
	@status=0; \
	for case in short column total; do \
	    instances=$(POWER_DEMO)/$$case/instances.tsv; \
	    test -f $$instances || instances=$(POWER_SIGNOFF)/power/instances.tsv; \
	    if $(call power_breakdown,$(POWER_DEMO)/$$case,$$instances) > $(POWER_DEMO)/$$case/out.rst 2> $(POWER_DEMO)/$$case/error.txt; \
	    then echo "power breakdown demo: FAIL, the $$case copy passed"; status=1; \
	    else echo "power breakdown demo: the $$case copy stopped it: $$(cat $(POWER_DEMO)/$$case/error.txt)"; fi; \
	done; \
	test $$status -eq 0 && echo "power breakdown demo: PASS"
