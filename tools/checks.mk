# Simulator and equivalence command lines of the project's own checks, included by flow/own_checks.mk

# Simulation
# poppy runs the RTL in four states as written, and netlists with the kit's cell models and their specify
# blocks off (no delays, no timing checks).
SIM_FOUR_STATE = $(SIMULATOR) sim --threads $(CHECK_THREADS)
SIM_GATES = $(SIMULATOR) sim --threads $(CHECK_THREADS) -nospecify

# Equivalence
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so each job runs in the
# real folder behind build/ with its inputs in in/. The reference is the RTL as gatesyn reads it, with the
# SRAMs as boxes compared at their pins. Both jobs leave the registers free (mode replace), since synthesis
# drops register bits that nothing reads, and take an x of the RTL (a case that no item matches) as don't
# care. control_rule is off for the three clocks, so glitches and crossings are not judged here.
EQUIV_DIR := $(CHECK_DIR)/equiv
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Reference from the design's sources, with and without the scan outputs
define equiv_reference
	@echo "reference $(1): $(EQUIV_DIR)/in/$(1).v"
	@gatesyn ref --top txf $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --threads $(CHECK_THREADS) $(2) \
	    --findings $(EQUIV_DIR)/in/$(1).findings -o $(EQUIV_DIR)/in/$(1).v $(BLOCK_DESIGN_FILES) \
	    > $(EQUIV_DIR)/$(1).log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1).log; false; }
endef

# Job from its template, run in the real folder; only exit 0 is a proof
define equiv_job
	@libraries=$$(for lib in $(EQUIV_LIBS); do printf "'%s', " "$$(realpath $$lib)"; done | sed 's/, $$//'); \
	sed -e "s|@LIBERTY@|$$libraries|" -e "s|@THREADS@|$(CHECK_THREADS)|" tools/equiv/$(1).yaml > $(EQUIV_DIR)/$(1).yaml
	@folder=$$(realpath $(EQUIV_DIR)); start=$$(date +%s); \
	( cd $$folder && eqcheck --config $(1).yaml > $(1).log 2>&1 ); status=$$?; \
	grep -h "Verdict:" $(EQUIV_DIR)/$(1).log | sed 's/^.*Verdict:/$(1) equivalence:/'; \
	echo "$(1) equivalence: exit $$status after $$(( $$(date +%s) - start )) s, log $(EQUIV_DIR)/$(1).log"; \
	test $$status -eq 0
endef

.PHONY: check_equiv check_equiv_synth check_equiv_placed

check_equiv_synth: $(BLOCK_NETLIST)
	@test -n "$(strip $(BLOCK_DESIGN_FILES))" -a -n "$(strip $(EQUIV_LIBS))" || { echo "check_equiv: no sources or libraries"; false; }
	@rm -rf $(EQUIV_DIR)/in/ref.* $(EQUIV_DIR)/in/synth.v $(EQUIV_DIR)/synth*
	@mkdir -p $(EQUIV_DIR)/in
	$(call equiv_reference,ref,)
	@cp $(BLOCK_NETLIST) $(EQUIV_DIR)/in/synth.v
	$(call equiv_job,synth)

# The placed netlist in functional mode: scan_en held at 0 and scan_out, which the stitching rewired, taken
# off both designs. The chains themselves are the scan simulation's concern.
#
# Idle spare flops (D tied low, SE on scan_en, QN on scan inputs and scan_out alone) are replaced by a tie
# at the QN they hold from their first clock. eqcheck in mode replace finds no relation between the
# registers while they power up free (exit 2), although nothing but a deselected SI reads them. A spare
# flop that a metal change uses keeps its cell and is judged like any other register.
#
# Spare flops that a metal change took are named after the registers they hold (EQUIV_REGISTER_MAP, written by
# the change's script) in the copy that is compared: with their spare names eqcheck found no relation between
# the registers (exit 2), and named it proved the changed block.
EQUIV_REGISTER_MAP ?=

check_equiv_placed: $(PLACED_NETLIST)
	@test -n "$(strip $(BLOCK_DESIGN_FILES))" -a -n "$(strip $(EQUIV_LIBS))" || { echo "check_equiv: no sources or libraries"; false; }
	@rm -rf $(EQUIV_DIR)/in/ref_func.* $(EQUIV_DIR)/in/placed_*.v $(EQUIV_DIR)/placed*
	@mkdir -p $(EQUIV_DIR)/in
	$(call equiv_reference,ref_func,--remove-port scan_out)
	@python3 scripts/drop_output.py $(PLACED_NETLIST) scan_out $(EQUIV_DIR)/in/placed_scan.v
	@python3 scripts/tie_idle_spares.py $(EQUIV_DIR)/in/placed_scan.v scan_en $(EQUIV_DIR)/in/placed_tied.v
	@if [ -n "$(EQUIV_REGISTER_MAP)" ]; then \
	    python3 scripts/name_spare_registers.py $(EQUIV_DIR)/in/placed_tied.v $(EQUIV_REGISTER_MAP) $(EQUIV_DIR)/in/placed_func.v; \
	else mv $(EQUIV_DIR)/in/placed_tied.v $(EQUIV_DIR)/in/placed_func.v; fi
	@rm -f $(EQUIV_DIR)/in/placed_scan.v $(EQUIV_DIR)/in/placed_tied.v
	$(call equiv_job,placed)

check_equiv:
	@status=0; \
	$(MAKE) --no-print-directory check_equiv_synth || status=1; \
	$(MAKE) --no-print-directory check_equiv_placed || status=1; \
	exit $$status
