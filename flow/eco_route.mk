# Metal ECO route: the listed nets of a patched layout routed anew, every other wire held where it is
# ECO_INPUT is the patched DEF or database, ECO_NETS the file of changed nets (one name a line), and ECO_BASE the
# routed DEF that the result is compared with.

ECO_ROUTE_DIR ?= build/eco_route
ECO_INPUT ?=
ECO_NETS ?=
ECO_BASE ?= $(FLOW_DIR)/final.def
ECO_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(ECO_ROUTE_DIR) FLOW_SDC=$(FLOW_SDC) ECO_DIR=$(ECO_ROUTE_DIR) \
    ECO_DEF=$(ECO_ROUTE_DIR)/eco_patched.def ECO_NETS=$(ECO_NETS)

.PHONY: eco_route eco_gds check_eco_wiring check_eco_wiring_demo

eco_route: private THREADS = 8
eco_route:
	@test -f "$(ECO_INPUT)" || { echo "eco_route: ECO_INPUT names no patched DEF or database"; false; }
	@test -f "$(ECO_NETS)" || { echo "eco_route: ECO_NETS names no net list"; false; }
	@mkdir -p $(ECO_ROUTE_DIR)/reports && rm -f $(ECO_ROUTE_DIR)/eco_* $(ECO_ROUTE_DIR)/reports/eco_* $(ECO_ROUTE_DIR)/times.txt
	@start=$$(date +%s); \
	case "$(ECO_INPUT)" in \
	    *.odb) ECO_DB=$(ECO_INPUT) ECO_DEF=$(ECO_ROUTE_DIR)/eco_patched.def $(LAYOUT_RUN) flow/eco_export.tcl \
	        > $(ECO_ROUTE_DIR)/eco_export.log 2>&1 || { tail -20 $(ECO_ROUTE_DIR)/eco_export.log; exit 1; } ;; \
	    *) cp $(ECO_INPUT) $(ECO_ROUTE_DIR)/eco_patched.def ;; \
	esac; \
	$(ECO_ENV) $(LAYOUT_RUN) flow/eco_route.tcl > $(ECO_ROUTE_DIR)/eco_route.log 2>&1 \
	    || { tail -30 $(ECO_ROUTE_DIR)/eco_route.log; exit 1; }; \
	echo "eco_route $$(( $$(date +%s) - start )) s" >> $(ECO_ROUTE_DIR)/times.txt; \
	$(ECO_ENV) $(LAYOUT_RUN) flow/eco_readback.tcl > $(ECO_ROUTE_DIR)/eco_readback.log 2>&1 \
	    || { tail -30 $(ECO_ROUTE_DIR)/eco_readback.log; exit 1; }; \
	echo "eco_readback $$(( $$(date +%s) - start )) s" >> $(ECO_ROUTE_DIR)/times.txt
	@cat $(ECO_ROUTE_DIR)/reports/eco_scratch_checks.txt $(ECO_ROUTE_DIR)/reports/eco_route_checks.txt
	$(MAKE) --no-print-directory check_eco_wiring

# Every change against the base, and the layers that the changed nets' old and new wiring occupy
ECO_RESULT_DEF ?= $(ECO_ROUTE_DIR)/eco_route.def

check_eco_wiring:
	@python3 scripts/check_eco_wiring.py --lef $(ECO_TECH_LEF) $(ECO_BASE) $(ECO_RESULT_DEF) $(ECO_NETS) \
	    > $(ECO_ROUTE_DIR)/reports/eco_wiring.txt; status=$$?; cat $(ECO_ROUTE_DIR)/reports/eco_wiring.txt; exit $$status

# GDS of the ECO result, streamed as the flow's gds target streams the final DEF
eco_gds:
	klayout -zz -r flow/stream_gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(ECO_ROUTE_DIR)/eco_route.def \
	    -rd gds_file=$(ECO_ROUTE_DIR)/eco_route.gds -rd top=txf -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	    -rd allow_empty='$(GDS_EMPTY)' > $(ECO_ROUTE_DIR)/gds.log 2>&1 || { tail -20 $(ECO_ROUTE_DIR)/gds.log; false; }
	@tail -1 $(ECO_ROUTE_DIR)/gds.log

# The wiring check on small DEFs: one result that passes, one with an unlisted net and a moved filler, and one
# with a listed net left as it was
check_eco_wiring_demo:
	@python3 tests/eco_wiring/demo.py $(CHECK_DIR)/eco_wiring_demo
