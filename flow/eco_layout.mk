# Metal change on the signed-off base: nets found by function, the change's script on the base's routed
# database, the route of the changed nets alone, and the changed block's views and checks

ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_BASE_RECORD := eco/base.txt
ECO_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz)))

# The change's own files: its layout script (required) and the description of the nets it finds by function
ECO_SCRIPT ?=
ECO_MAP_SPEC ?=

# Each layer that a changed net touches is a mask to remake, so the changed nets keep to M2 to M4 unless told
# otherwise.
ECO_SIGNAL_LAYERS ?= M2-M4

.PHONY: eco_base_check eco_base_check_demo eco_change_given eco_layout

# The base under the change must be the signed-off one. Its final DEF's checksum is recorded with its commit,
# so that a change to a shared flow file cannot quietly rebuild another base under the change.
# Arguments: record, DEF.
define check_base
	expected=$$(awk '$$1 == "final_def_sha256" {print $$2}' $(1)); \
	commit=$$(awk '$$1 == "commit" {print $$2}' $(1)); \
	test -n "$$expected" -a -n "$$commit" || { echo "eco: $(1) gives no commit or checksum"; exit 1; }; \
	test -f $(2) || { echo "eco: no base DEF $(2)"; exit 1; }; \
	actual=$$(sha256sum < $(2) | cut -d' ' -f1); \
	if [ "$$actual" != "$$expected" ]; then \
	    echo "eco: $(2) is not the signed-off base of commit $$commit (sha256 $$actual, recorded $$expected)"; exit 1; \
	fi; \
	echo "eco: $(2) is the signed-off base of commit $$commit"
endef

eco_base_check: $(FLOW_DIR)/final.odb
	@$(call check_base,$(ECO_BASE_RECORD),$(FLOW_DIR)/final.def)

# The check against a record of the built base: the base itself must pass, and a copy with one component nudged
# by a site must fail. The record is written for the demo, so it runs on any base.
ECO_DEMO_DIR = $(CHECK_DIR)/eco_base_demo

eco_base_check_demo: $(FLOW_DIR)/final.odb
	@rm -rf $(ECO_DEMO_DIR) && mkdir -p $(ECO_DEMO_DIR)
	@printf 'commit %s\nfinal_def_sha256 %s\n' "$$(git rev-parse --short HEAD)" "$$(sha256sum < $(FLOW_DIR)/final.def | cut -d' ' -f1)" \
	    > $(ECO_DEMO_DIR)/base.txt
	@awk 'done == 0 && / \+ PLACED \( [0-9]+ [0-9]+ \) F?[NSEW] ;$$/ { \
	        for (i = 1; i < NF; i++) if ($$i == "PLACED") { $$(i + 2) += 54; done = 1; break } } { print }' \
	    $(FLOW_DIR)/final.def > $(ECO_DEMO_DIR)/moved_base.def
	@if cmp -s $(FLOW_DIR)/final.def $(ECO_DEMO_DIR)/moved_base.def; then echo "eco demo: the copy was not changed"; exit 1; fi
	@( $(call check_base,$(ECO_DEMO_DIR)/base.txt,$(FLOW_DIR)/final.def) ) || { echo "eco demo: FAIL, the base itself was refused"; exit 1; }
	@if ( $(call check_base,$(ECO_DEMO_DIR)/base.txt,$(ECO_DEMO_DIR)/moved_base.def) ); then \
	    echo "eco demo: FAIL, a moved base passed the check"; exit 1; \
	else echo "eco demo: PASS, the moved base was refused"; fi
	@if ( $(call check_base,$(ECO_BASE_RECORD),$(ECO_DEMO_DIR)/moved_base.def) ); then \
	    echo "eco demo: FAIL, a moved base passed the check against $(ECO_BASE_RECORD)"; exit 1; \
	else echo "eco demo: PASS, the moved base was refused against $(ECO_BASE_RECORD)"; fi

# A change is built only with its script, and it stops here before the base is built
eco_change_given:
	@test -n "$(ECO_SCRIPT)" || { echo "eco: name the change's layout script, make ... ECO_SCRIPT=eco/NAME.tcl"; exit 1; }
	@test -f "$(ECO_SCRIPT)" || { echo "eco: no change script $(ECO_SCRIPT)"; exit 1; }
	@test -z "$(ECO_MAP_SPEC)" -o -f "$(ECO_MAP_SPEC)" || { echo "eco: no description $(ECO_MAP_SPEC)"; exit 1; }

# The search for nets by function on a small netlist: one description that passes, and an absent function, a flop
# that stores its register's complement and a description without a reset check, which must fail
.PHONY: check_eco_map_demo
check_eco_map_demo:
	@python3 tests/eco_map/demo.py $(CHECK_DIR)/eco_map_demo

# Stamps: a stage runs again when the content of its inputs changes
$(STAMP_DIR)/eco_edit.sha: eco_change_given $(FLOW_DIR)/final.odb $(ECO_BASE_RECORD) FORCE
	$(call content_stamp,$(FLOW_DIR)/final.def $(ECO_BASE_RECORD) $(ECO_MAP_SPEC) $(ECO_SCRIPT) scripts/eco_map.py \
	    flow/common.tcl $(STAMP_DIR)/platform.sha,$(ECO_SCRIPT) $(ECO_MAP_SPEC))

# Nets of the base that the change joins, found by their function, and the edit. The script reads the base's
# database (ECO_BASE_DB) and the nets found (ECO_NETS_TCL), and writes 1_edit.odb, changed_nets.txt and
# reports/edit.txt into ECO_DIR.
$(ECO_FLOW_DIR)/1_edit.odb: $(STAMP_DIR)/eco_edit.sha
	@$(call check_base,$(ECO_BASE_RECORD),$(FLOW_DIR)/final.def)
	@rm -rf $(ECO_FLOW_DIR) && mkdir -p $(ECO_FLOW_DIR)/reports
	@if [ -n "$(ECO_MAP_SPEC)" ]; then \
	    python3 scripts/eco_map.py $(FLOW_DIR)/final.v $(ECO_MAP_SPEC) --liberty $(ECO_LIBERTY) \
	        --def $(FLOW_DIR)/final.def --low-top M4 --tcl $(ECO_FLOW_DIR)/eco_nets.tcl \
	        > $(ECO_FLOW_DIR)/reports/eco_nets.json || exit 1; \
	else echo "set eco_nets {}" > $(ECO_FLOW_DIR)/eco_nets.tcl; echo "eco: no ECO_MAP_SPEC, no nets found by function"; fi
	$(LAYOUT_ENV) ECO_DIR=$(ECO_FLOW_DIR) ECO_BASE_DB=$(FLOW_DIR)/final.odb ECO_NETS_TCL=$(ECO_FLOW_DIR)/eco_nets.tcl \
	    $(LAYOUT_RUN) $(ECO_SCRIPT) > $(ECO_FLOW_DIR)/1_edit.log 2>&1 || { tail -30 $(ECO_FLOW_DIR)/1_edit.log; false; }
	@test -s $(ECO_FLOW_DIR)/changed_nets.txt -a -s $(ECO_FLOW_DIR)/reports/edit.txt \
	    || { echo "eco: $(ECO_SCRIPT) wrote no changed_nets.txt or reports/edit.txt"; false; }
	@cat $(ECO_FLOW_DIR)/reports/edit.txt

# Only the changed nets are routed; the wiring check against the base runs inside
$(ECO_FLOW_DIR)/eco_route.odb: $(ECO_FLOW_DIR)/1_edit.odb
	$(MAKE) --no-print-directory eco_route ECO_INPUT=$(ECO_FLOW_DIR)/1_edit.odb ECO_NETS=$(ECO_FLOW_DIR)/changed_nets.txt \
	    ECO_ROUTE_DIR=$(ECO_FLOW_DIR) ECO_BASE=$(FLOW_DIR)/final.def ECO_SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS)

# Final views of the changed block
$(ECO_FLOW_DIR)/final.odb: $(ECO_FLOW_DIR)/eco_route.odb
	$(LAYOUT_ENV) FLOW_DIR=$(ECO_FLOW_DIR) FINAL_SOURCE=eco_route $(LAYOUT_RUN) flow/final.tcl \
	    > $(ECO_FLOW_DIR)/final.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/final.log; false; }

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.odb
	klayout -zz -r flow/stream_gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(ECO_FLOW_DIR)/final.def \
	    -rd gds_file=$@ -rd top=txf -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" -rd allow_empty='$(GDS_EMPTY)' \
	    > $(ECO_FLOW_DIR)/gds.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/gds.log; false; }

eco_layout: $(ECO_FLOW_DIR)/final.gds

# The changed block for the hand-off views and the own checks. A spare flop that the change takes is named
# after its register in the copy that equivalence compares, when the script lists it in registers.txt.
ECO_DESIGN_FILES = $(shell tclsh scripts/design_files.tcl files $(ECO_DESIGN_JSON))
ECO_BLOCK = BLOCK_DIR=$(ECO_FLOW_DIR) BLOCK_STAGE=eco_route BLOCK_NETLIST=$(ECO_NETLIST) \
    BLOCK_DESIGN_FILES="$(ECO_DESIGN_FILES)" BLOCK_RTL_TOP=$(ECO_SRC)/rtl/txf.sv BLOCK_TAG=_eco \
    HANDOFF_DIR=$(ECO_DIR)/handoff CHECK_DIR=$(ECO_DIR)/checks EQUIV_REGISTER_MAP=$(wildcard $(ECO_FLOW_DIR)/registers.txt)

.PHONY: eco_handoff eco_own_checks

eco_handoff: $(ECO_FLOW_DIR)/final.gds
	$(MAKE) --no-print-directory handoff $(ECO_BLOCK)

# The base's own checks on the changed block, with the base's checksum and the change's wiring against the base
eco_own_checks: $(ECO_FLOW_DIR)/final.gds $(ECO_NETLIST)
	$(MAKE) --no-print-directory own_checks $(ECO_BLOCK) \
	    OWN_CHECKS="$(OWN_CHECKS) eco_base_check check_eco_wiring" \
	    ECO_ROUTE_DIR=$(ECO_FLOW_DIR) ECO_NETS=$(ECO_FLOW_DIR)/changed_nets.txt ECO_BASE=$(FLOW_DIR)/final.def \
	    ECO_RESULT_DEF=$(ECO_FLOW_DIR)/final.def

# Timing of the changed block as sign-off reads it, each mode and corner in a session of its own on one thread, with the
# changed paths' own setup and hold (the change's new nets are named eco_*)
ECO_TIMING := $(ECO_FLOW_DIR)/reports/final_timing.txt
ECO_PATHS := $(ECO_FLOW_DIR)/reports/eco_paths.txt

.PHONY: eco_timing

$(ECO_TIMING) $(ECO_PATHS) &: private THREADS = 1
$(ECO_TIMING) $(ECO_PATHS) &: $(ECO_FLOW_DIR)/final.odb flow/timing_view.tcl flow/eco_paths.tcl
	@rm -f $(ECO_TIMING) $(ECO_PATHS)
	@pids=""; \
	for view in $(TIMING_VIEWS); do \
	    mode=$${view%%_*}; corner=$${view#*_}; \
	    $(LAYOUT_ENV) FLOW_DIR=$(ECO_FLOW_DIR) CORNERS=$$corner TIMING_MODE=$$mode TIMING_NAME=final \
	        TIMING_DEF=$(ECO_FLOW_DIR)/final.def TIMING_SPEF=$(ECO_FLOW_DIR)/eco_route.spef \
	        openroad -threads $(THREADS) -no_init -no_splash -exit flow/timing_view.tcl \
	        > $(ECO_FLOW_DIR)/final_timing_$$view.log 2>&1 & pids="$$pids $$!"; \
	    $(LAYOUT_ENV) CORNERS=$$corner TIMING_MODE=$$mode TIMING_DEF=$(ECO_FLOW_DIR)/final.def \
	        TIMING_SPEF=$(ECO_FLOW_DIR)/eco_route.spef ECO_PATHS_REPORT=$(ECO_FLOW_DIR)/reports/eco_paths_$$view.txt \
	        openroad -threads $(THREADS) -no_init -no_splash -exit flow/eco_paths.tcl \
	        > $(ECO_FLOW_DIR)/eco_paths_$$view.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for view in $(TIMING_VIEWS); do \
	    test -s $(ECO_FLOW_DIR)/reports/final_$${view}_timing.txt || { tail -20 $(ECO_FLOW_DIR)/final_timing_$$view.log; failed=1; }; \
	    test -s $(ECO_FLOW_DIR)/reports/eco_paths_$$view.txt || { tail -20 $(ECO_FLOW_DIR)/eco_paths_$$view.log; failed=1; }; \
	done; \
	test $$failed = 0 || exit 1; \
	for view in $(TIMING_VIEWS); do head -2 $(ECO_FLOW_DIR)/reports/final_$${view}_timing.txt; done \
	    | awk 'NR == 1 || !/^mode /' > $(ECO_TIMING); \
	for view in $(TIMING_VIEWS); do cat $(ECO_FLOW_DIR)/reports/eco_paths_$$view.txt; done \
	    | awk 'NR == 1 || !/^mode /' > $(ECO_PATHS); \
	cat $(ECO_TIMING); \
	awk 'NR > 1 && $$4 != "-" && (min_setup == "" || $$4 < min_setup) { min_setup = $$4 } \
	    NR > 1 && $$5 != "-" && (min_hold == "" || $$5 < min_hold) { min_hold = $$5 } \
	    END { printf "changed paths: worst setup %s ps, worst hold %s ps\n", min_setup, min_hold }' $(ECO_PATHS)

eco_timing: $(ECO_TIMING)

eco_layout: $(ECO_TIMING)
