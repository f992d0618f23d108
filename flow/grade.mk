# Setup paths of a routed block at each speed grade's period, slow corner, func mode: make grade_paths grade_causes

GRADE_DIR ?= build/grade$(OUTLINE_TAG)
GRADE_DB ?= $(FLOW_DIR)/final.def
GRADE_SPEF ?= $(FLOW_DIR)/8_eco.spef
GRADE_THREADS ?= 2

# The window at 1.4 GHz holds the endpoints that miss +5 ps at 1.6 GHz: 89.3 ps less period, 2.75 ps less
# uncertainty.
GRADE_WINDOW_625 := 5
GRADE_WINDOW_714.3 := 91.55
GRADE_PERIODS := $(GRADE_PERIOD_1600) $(GRADE_PERIOD_1400)

.PHONY: grade_paths grade_causes grade_causes_demo

$(GRADE_DIR)/paths_%.tsv: $(GRADE_DB) $(GRADE_SPEF) flow/grade_paths.tcl $(SDC_FILES)
	@mkdir -p $(GRADE_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(GRADE_THREADS) CORNERS=slow CORE_CLK_PERIOD=$* \
	    GRADE_WINDOW=$(GRADE_WINDOW_$*) TIMING_DB=$(GRADE_DB) TIMING_SPEF=$(GRADE_SPEF) GRADE_PATHS=$@.new \
	    GRADE_REPORT=$(GRADE_DIR)/report_$*.txt \
	    openroad -threads $(GRADE_THREADS) -no_init -no_splash -exit flow/grade_paths.tcl > $(GRADE_DIR)/grade_$*.log 2>&1 \
	    || { grep -v STA-1212 $(GRADE_DIR)/grade_$*.log | tail -20; false; }
	mv $@.new $@

grade_paths: $(foreach period,$(GRADE_PERIODS),$(GRADE_DIR)/paths_$(period).tsv)

grade_causes: grade_paths
	python3 scripts/grade_causes.py $(GRADE_DIR)/paths_$(GRADE_PERIOD_1600).tsv | tee $(GRADE_DIR)/causes_$(GRADE_PERIOD_1600).rst

# The classifier seen to fail: a line that lost its wire delay
grade_causes_demo:
	@if python3 scripts/grade_causes.py tests/cases/grade/damaged_paths.tsv; then \
	    echo "grade_causes_demo: the damaged endpoint file was read"; false; \
	else \
	    echo "grade_causes_demo: the damaged endpoint file failed, as it must"; \
	fi
