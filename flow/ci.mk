# Checks that run on every landing: make ci

CI_DIR := build/ci
UNIT_TESTS := $(sort $(wildcard tests/unit/*/run.sh))
UNIT_NAMES := $(foreach test,$(UNIT_TESTS),$(notdir $(patsubst %/run.sh,%,$(test))))
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_SIGNOFF_CHECKS_1600 ?= lock,design,bench

# Each outline's layout steps carry the outline's tag in their names (none for the strip).
CI_LAYOUT_STEPS := layout signoff_early signoff_early_1600 floorplan_targets routed equivalence
CI_STEPS := model $(addprefix unit_,$(UNIT_NAMES)) grade_designs signoff_function signoff_function_1600 eco_demos \
    $(foreach outline,$(OUTLINES),$(addsuffix $(if $(filter strip,$(outline)),,_$(outline)),$(CI_LAYOUT_STEPS))) \
    strip_checksum eco_base_demo

# The checks after the layout take its final database and netlist as they are, so that none of them builds a
# stage again.
CI_BASE_BUILT = -o $(abspath $(FLOW_DIR)/final.odb) -o $(FLOW_DIR)/final.odb -o $(NETLIST) -o $(PLATFORM_DIR)/.built
CI_MAKE = $(MAKE) --no-print-directory $(CI_BASE_BUILT)
# The outlines' layouts run side by side on the one netlist, built before them: each takes it and the platform as
# they are, so that neither checks their stamps while the other does.
CI_SHARED_BUILT = -o $(NETLIST) -o $(PLATFORM_DIR)/.built

.PHONY: ci ci_function ci_layout ci_placed ci_routed ci_units

# Each step records its verdict; a step that leaves no verdict counts as failed
define ci_step
echo "== $(1)"; \
if $(2) > $(CI_DIR)/$(1).log 2>&1; then echo "$(1) PASS" | tee -a $(CI_DIR)/verdicts.txt; \
else echo "$(1) FAIL" | tee -a $(CI_DIR)/verdicts.txt; tail -40 $(CI_DIR)/$(1).log; fi
endef

# Unit tests are independent, each in a folder of its own, and run side by side; a test that leaves no status
# fails.
ci_units:
	@pids=""; for name in $(UNIT_NAMES); do \
	  { bash tests/unit/$$name/run.sh > $(CI_DIR)/unit_$$name.log 2>&1; echo $$? > $(CI_DIR)/unit_$$name.status; } & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	for name in $(addprefix unit_,$(UNIT_NAMES)); do \
	  echo "== $$name"; \
	  if [ "$$(cat $(CI_DIR)/$$name.status 2>/dev/null)" = 0 ]; then echo "$$name PASS" | tee -a $(CI_DIR)/verdicts.txt; \
	  else echo "$$name FAIL" | tee -a $(CI_DIR)/verdicts.txt; tail -40 $(CI_DIR)/$$name.log; fi; \
	done

# Function: the model, the unit tests, sign-off's function checks, and the metal change's wiring check and search
# for nets by function on their small inputs
ci_function:
	@$(call ci_step,model,python3 tests/model/test_model.py)
	@$(MAKE) --no-print-directory ci_units
	@$(call ci_step,grade_designs,$(MAKE) --no-print-directory check_grade_designs)
	@$(call ci_step,signoff_function,signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out build/signoff/ci)
	@$(call ci_step,signoff_function_1600,signoff run $(SIGNOFF_CONFIG_1600) --only $(CI_SIGNOFF_CHECKS_1600) --out build/signoff/ci_1600)
	@$(call ci_step,eco_demos,$(MAKE) --no-print-directory check_eco_wiring_demo check_eco_map_demo CHECK_DIR=$(CI_DIR)/checks)

# Layout: one outline's block to GDS with its checks, run once for each outline (OUTLINE=...). The final timing
# reports are left to make layout and make signoff. The checks of the placed block (the early sign-off at both
# grades, the floorplan and target check) read only 5_detail_place.def, so they start as soon as detailed placement
# ends and run beside the clock tree and routing; the checks of the routed block then run side by side. The strip
# also checks its final DEF against the signed-off base of eco/base.txt, so that no change for another outline
# moves it unseen, and runs the base check's demo, which refuses a moved copy against that record and a record of
# its own. Placement that fails leaves the placed block's checks without a verdict, so they count as failed.
CI_ROUTED_STEPS = routed$(OUTLINE_TAG) equivalence$(OUTLINE_TAG) $(if $(OUTLINE_TAG),,strip_checksum eco_base_demo)

ci_layout:
	@if $(MAKE) --no-print-directory $(CI_SHARED_BUILT) detail_place > $(CI_DIR)/placement$(OUTLINE_TAG).log 2>&1; then \
	    $(MAKE) --no-print-directory ci_placed > $(CI_DIR)/placed$(OUTLINE_TAG).out 2>&1 & placed=$$!; \
	else echo "placement failed, so the placed block's checks did not run"; tail -20 $(CI_DIR)/placement$(OUTLINE_TAG).log; placed=; fi; \
	$(call ci_step,layout$(OUTLINE_TAG),$(MAKE) --no-print-directory $(CI_SHARED_BUILT) gds); \
	$(MAKE) --no-print-directory ci_routed; \
	if [ -n "$$placed" ]; then wait $$placed; cat $(CI_DIR)/placed$(OUTLINE_TAG).out; fi

ci_placed:
	@$(call ci_step,signoff_early$(OUTLINE_TAG),signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_detail_place.def --out build/signoff/early$(OUTLINE_TAG))
	@$(call ci_step,signoff_early_1600$(OUTLINE_TAG),signoff run $(SIGNOFF_CONFIG_1600) --early $(FLOW_DIR)/5_detail_place.def --out build/signoff/early_1600$(OUTLINE_TAG))
	@$(call ci_step,floorplan_targets$(OUTLINE_TAG),$(FLOORPLAN_CHECK))

# Each step's console lines go to a file of their own while the steps run, and are shown in order after.
ci_routed:
	@{ $(call ci_step,routed$(OUTLINE_TAG),$(ROUTED_CHECK)); } > $(CI_DIR)/routed$(OUTLINE_TAG).out 2>&1 & \
	{ $(call ci_step,equivalence$(OUTLINE_TAG),$(CI_MAKE) check_equiv); } > $(CI_DIR)/equivalence$(OUTLINE_TAG).out 2>&1 & \
	$(if $(OUTLINE_TAG),,{ $(call ci_step,strip_checksum,$(CI_MAKE) eco_base_check); } > $(CI_DIR)/strip_checksum.out 2>&1 &) \
	$(if $(OUTLINE_TAG),,{ $(call ci_step,eco_base_demo,$(CI_MAKE) eco_base_check_demo CHECK_DIR=$(CI_DIR)/checks); } > $(CI_DIR)/eco_base_demo.out 2>&1 &) \
	wait; \
	for step in $(CI_ROUTED_STEPS); do cat $(CI_DIR)/$$step.out; done

# The function group and the two outlines' layouts run side by side once the platform and the one netlist that
# both outlines lay out are built
ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); touch $(CI_DIR)/verdicts.txt
	@$(MAKE) --no-print-directory platform > $(CI_DIR)/platform.log 2>&1 || { tail -20 $(CI_DIR)/platform.log; exit 1; }
	@$(MAKE) --no-print-directory ci_function > $(CI_DIR)/function.out 2>&1 & function=$$!; \
	if $(MAKE) --no-print-directory synth > $(CI_DIR)/synth.log 2>&1; then \
	    $(MAKE) --no-print-directory ci_layout OUTLINE=compact > $(CI_DIR)/layout_compact.out 2>&1 & compact=$$!; \
	    $(MAKE) --no-print-directory ci_layout OUTLINE=strip; \
	    wait $$compact; cat $(CI_DIR)/layout_compact.out; \
	else echo "synthesis failed, so neither outline is laid out"; tail -20 $(CI_DIR)/synth.log; fi; \
	wait $$function; cat $(CI_DIR)/function.out
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qx "$$step PASS" $(CI_DIR)/verdicts.txt; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$step: no pass recorded"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test "$$failed" -eq 0
