# Sign-off of the committed design: layout, hand-off views, the whole sign-off runs and the own checks
#
# make signoff signs off the block at both speed grades, with signoff/txf.toml (1.4 GHz) and
# signoff/txf_1600.toml (1.6 GHz), on one layout and one set of views. With OUTLINE=compact it signs off the
# compact outline the same way, with signoff/txf_compact.toml and signoff/txf_compact_1600.toml, each run in a
# folder of its own under build/signoff. make eco_signoff signs off a metal change
# on the signed-off base with the change's own configuration (ECO_CONFIG), whose [frozen] table holds it to the
# base.

# SIGNOFF_ARGS applies to every run: --release for the release bars, under which nothing may stay open, and
# --record to write each configuration's figures into runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_NAME := txf$(OUTLINE_TAG)
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_CONFIG_1600 := signoff/$(SIGNOFF_NAME)_1600.toml
ECO_CONFIG ?=
ECO_NAME = $(basename $(notdir $(ECO_CONFIG)))

.PHONY: signoff eco_signoff eco_config_given

# A verdict stands for a commit, so a source that differs from it stops the run before anything is built. The
# check runs once, ahead of every configuration, because a run with --record changes runs/signoff.csv.
define sources_committed
	@changed=$$(git status --porcelain); \
	if [ -n "$$changed" ]; then echo "signoff: the sources differ from the commit"; echo "$$changed" | head -20; exit 1; fi
endef

# One configuration's whole run. Sign-off empties its own folder, so the log and exit status stay beside it.
# The modes of each configuration set core_clk's period for its timing. The grade's period is also given on the
# command line, so that no part of the run sees the flow's own period from make's environment.
# Arguments: name, configuration, core_clk period (optional).
define signoff_config
	@mkdir -p build/signoff
	@rm -f build/signoff/$(1).log.status
	@{ $(if $(3),CORE_CLK_PERIOD=$(3) )signoff run $(2) $(SIGNOFF_ARGS) --out build/signoff/$(1); \
	    echo $$? > build/signoff/$(1).log.status; } 2>&1 | tee build/signoff/$(1).log
endef

# The own checks run whatever sign-off gives. They start through a variable because make -n runs any line that
# names $(MAKE), and a dry run must leave the logs alone.
# Arguments: name, own checks target.
define own_checks_run
	@rm -f build/signoff/$(1)_own_checks.log.status
	@{ $(OWN_CHECKS_RUN) $(2); echo $$? > build/signoff/$(1)_own_checks.log.status; } 2>&1 | tee build/signoff/$(1)_own_checks.log
endef

# The last lines are each configuration's verdict and the own checks' summary. Only SIGNOFF PASS with exit 0
# from every configuration and passing own checks let make succeed.
# Arguments: configuration names, name of the own checks' log.
define signoff_summary
	@echo; failed=0; \
	for name in $(1); do \
	    status=$$(cat build/signoff/$$name.log.status 2>/dev/null || echo none); \
	    verdict=$$(grep '^SIGNOFF ' build/signoff/$$name.log 2>/dev/null | tail -1); \
	    echo "$${verdict:-SIGNOFF: no verdict in build/signoff/$$name.log, exit $$status}"; \
	    case "$$status:$$verdict" in "0:SIGNOFF PASS "*) ;; *) failed=1 ;; esac; \
	done; \
	own_status=$$(cat build/signoff/$(2)_own_checks.log.status 2>/dev/null || echo none); \
	summary=$$(grep '^own checks: ' build/signoff/$(2)_own_checks.log 2>/dev/null | tail -1); \
	echo "$${summary:-own checks: no summary in build/signoff/$(2)_own_checks.log, exit $$own_status}"; \
	test "$$failed" = 0 -a "$$own_status" = 0 -a -n "$$summary"
endef

OWN_CHECKS_RUN = $(MAKE) --no-print-directory

signoff:
	$(sources_committed)
	$(MAKE) --no-print-directory layout handoff
	$(call signoff_config,$(SIGNOFF_NAME),$(SIGNOFF_CONFIG),$(GRADE_PERIOD_1400))
	$(call signoff_config,$(SIGNOFF_NAME)_1600,$(SIGNOFF_CONFIG_1600),$(GRADE_PERIOD_1600))
	$(call own_checks_run,$(SIGNOFF_NAME),own_checks)
	$(call signoff_summary,$(SIGNOFF_NAME) $(SIGNOFF_NAME)_1600,$(SIGNOFF_NAME))

eco_config_given:
	@test -n "$(ECO_CONFIG)" || { echo "eco: name the change's sign-off configuration, make eco_signoff ECO_CONFIG=signoff/NAME.toml"; exit 1; }
	@test -f "$(ECO_CONFIG)" || { echo "eco: no configuration $(ECO_CONFIG)"; exit 1; }
	@grep -q '^\[frozen\]' $(ECO_CONFIG) || { echo "eco: $(ECO_CONFIG) has no [frozen] table to hold the change to the base"; exit 1; }

# The patched copy comes first, so that a change without its patch stops before the base is built
eco_signoff: eco_config_given eco_change_given
	$(sources_committed)
	$(MAKE) --no-print-directory eco_src layout handoff eco_synth eco_layout eco_handoff
	$(call signoff_config,$(ECO_NAME),$(ECO_CONFIG))
	$(call own_checks_run,$(ECO_NAME),eco_own_checks)
	$(call signoff_summary,$(ECO_NAME),$(ECO_NAME))

# Feed points of sign-off's drop analysis: both ends of every M7 strap of the outline's final DEF, in a file that
# only that outline's configurations include. make power_sources writes it; check_power_sources, one of the own
# checks, fails when the file differs from what the DEF gives.
POWER_SOURCES := signoff/$(SIGNOFF_NAME)_power.toml
.PHONY: power_sources check_power_sources

power_sources: $(FLOW_DIR)/final.odb
	python3 scripts/power_sources.py $(FLOW_DIR)/final.def $(POWER_SOURCES)

check_power_sources: $(FLOW_DIR)/final.odb
	python3 scripts/power_sources.py --check $(FLOW_DIR)/final.def $(POWER_SOURCES)

# The 1.6 GHz grade's design file is design.json with core_clk at the grade's period.
.PHONY: grade_designs check_grade_designs

grade_designs:
	python3 scripts/grade_design.py design.json $(GRADE_PERIOD_1600) design_1600.json

check_grade_designs:
	python3 scripts/grade_design.py design.json $(GRADE_PERIOD_1600) design_1600.json --check
