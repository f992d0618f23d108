# Checks that run on every landing: make ci

CI_DIR := build/ci
UNIT_TESTS := $(sort $(wildcard tests/unit/*/run.sh))
UNIT_NAMES := $(foreach test,$(UNIT_TESTS),$(notdir $(patsubst %/run.sh,%,$(test))))
SIGNOFF_CONFIG := signoff/txf.toml
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

# Release 1.1: the patched copy's function, and its unit tests that the patch reaches
CI_ECO_CONFIG := signoff/txf_eco.toml
CI_ECO_SIGNOFF_CHECKS ?= design,bench,coverage,mutants
CI_ECO_UNITS := apb_bridge burst_buf top

CI_STEPS := model model_eco $(addprefix unit_,$(UNIT_NAMES)) $(addprefix unit_eco_,$(CI_ECO_UNITS)) \
    signoff_function signoff_function_eco layout signoff_early floorplan_targets routed equivalence \
    eco_synth eco_layout eco_routed eco_equivalence

# After the base's layout, steps that run side by side take its final database and netlist as they are, so that
# no two makes rewrite the same stage stamps at once.
CI_BASE_BUILT = -o $(abspath $(FLOW_DIR)/final.odb) -o $(FLOW_DIR)/final.odb -o $(NETLIST) -o $(PLATFORM_DIR)/.built
CI_MAKE = $(MAKE) --no-print-directory $(CI_BASE_BUILT)

.PHONY: ci ci_function ci_layout

# Each step records its verdict; a step that leaves no verdict counts as failed
define ci_step
echo "== $(1)"; \
if $(2) > $(CI_DIR)/$(1).log 2>&1; then echo "$(1) PASS" | tee -a $(CI_DIR)/verdicts.txt; \
else echo "$(1) FAIL" | tee -a $(CI_DIR)/verdicts.txt; tail -40 $(CI_DIR)/$(1).log; fi
endef

# Unit tests are independent, each in a folder of its own, and run side by side; a test that leaves no status
# fails. The patched copy's tests build under the copy.
ci_units:
	@pids=""; for name in $(UNIT_NAMES); do \
	  { bash tests/unit/$$name/run.sh > $(CI_DIR)/unit_$$name.log 2>&1; echo $$? > $(CI_DIR)/unit_$$name.status; } & \
	  pids="$$pids $$!"; \
	done; \
	for name in $(CI_ECO_UNITS); do \
	  { bash $(ECO_SRC)/tests/unit/$$name/run.sh > $(CI_DIR)/unit_eco_$$name.log 2>&1; \
	    echo $$? > $(CI_DIR)/unit_eco_$$name.status; } & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	for name in $(addprefix unit_,$(UNIT_NAMES)) $(addprefix unit_eco_,$(CI_ECO_UNITS)); do \
	  echo "== $$name"; \
	  if [ "$$(cat $(CI_DIR)/$$name.status 2>/dev/null)" = 0 ]; then echo "$$name PASS" | tee -a $(CI_DIR)/verdicts.txt; \
	  else echo "$$name FAIL" | tee -a $(CI_DIR)/verdicts.txt; tail -40 $(CI_DIR)/$$name.log; fi; \
	done

# Function: the model, the unit tests, and sign-off's function checks of the base and of the patched copy
ci_function:
	@$(call ci_step,model,python3 tests/model/test_model.py)
	@$(call ci_step,model_eco,python3 $(ECO_SRC)/tests/model/test_model.py)
	@$(MAKE) --no-print-directory ci_units
	@$(call ci_step,signoff_function,signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out build/signoff/ci)
	@$(call ci_step,signoff_function_eco,signoff run $(CI_ECO_CONFIG) --only $(CI_ECO_SIGNOFF_CHECKS) --out build/signoff/ci_eco)

# Layout: the base to GDS with its checks, then the metal change on it with the changed block's checks. The
# patched copy's synthesis runs beside the base's layout, and the base's routed check and equivalence beside
# the change. The final timing reports are left to make layout
# and make signoff to keep the landing checks within their 30 minutes.
ci_layout:
	@$(call ci_step,eco_synth,$(MAKE) --no-print-directory -o $(PLATFORM_DIR)/.built eco_synth) \
	    > $(CI_DIR)/eco_synth.out 2>&1 & echo $$! > $(CI_DIR)/eco_synth.pid
	@$(call ci_step,layout,$(MAKE) --no-print-directory gds)
	@$(call ci_step,signoff_early,signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_detail_place.def --out build/signoff/early)
	@$(call ci_step,floorplan_targets,$(FLOORPLAN_CHECK))
	@{ $(call ci_step,routed,$(ROUTED_CHECK)); $(call ci_step,equivalence,$(CI_MAKE) check_equiv); } \
	    > $(CI_DIR)/base_checks.out 2>&1 & base=$$!; \
	$(call ci_step,eco_layout,$(CI_MAKE) $(ECO_FLOW_DIR)/final.gds); \
	$(call ci_step,eco_routed,$(CI_MAKE) check_routed $(ECO_BLOCK)); \
	while kill -0 $$(cat $(CI_DIR)/eco_synth.pid) 2>/dev/null; do sleep 5; done; cat $(CI_DIR)/eco_synth.out; \
	$(call ci_step,eco_equivalence,$(CI_MAKE) -o $(ECO_FLOW_DIR)/final.odb -o $(ECO_NETLIST) check_equiv $(ECO_BLOCK)); \
	wait $$base; cat $(CI_DIR)/base_checks.out

# The two groups run side by side once the patched copy is made
ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); touch $(CI_DIR)/verdicts.txt
	@$(MAKE) --no-print-directory eco_src platform > $(CI_DIR)/eco_src.log 2>&1 || { tail -20 $(CI_DIR)/eco_src.log; exit 1; }
	@$(MAKE) --no-print-directory ci_function > $(CI_DIR)/function.out 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci_layout; \
	wait $$function; cat $(CI_DIR)/function.out
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qx "$$step PASS" $(CI_DIR)/verdicts.txt; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$step: no pass recorded"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test "$$failed" -eq 0
