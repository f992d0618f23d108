# Sign-off of the committed design: layout, hand-off views, the whole sign-off run and the own checks
#
# make signoff signs off the block with signoff/txf.toml. make eco_signoff signs off a metal change on the
# signed-off base with the change's own configuration (ECO_CONFIG), whose [frozen] table holds it to the base.

# SIGNOFF_ARGS=--release applies the release bars, under which nothing may stay open.
SIGNOFF_ARGS ?=
SIGNOFF_CONFIG := signoff/txf.toml
SIGNOFF_CONFIG_1600 := signoff/txf_1600.toml
ECO_CONFIG ?=

.PHONY: signoff eco_signoff eco_config_given

# A verdict stands for a commit, so a source that differs from it stops the run before anything is built.
# Sign-off empties its own folder, so the logs stay beside it. The own checks run whatever sign-off gives,
# and the last two lines are sign-off's verdict and the own checks' summary. The own checks start through
# a variable because make -n runs any line that names $(MAKE), and a dry run must leave the logs alone.
# Arguments: name, configuration, targets that build what it judges, own checks target.
define signoff_run
	@changed=$$(git status --porcelain); \
	if [ -n "$$changed" ]; then echo "signoff: the sources differ from the commit"; echo "$$changed" | head -20; exit 1; fi
	$(MAKE) --no-print-directory $(3)
	@mkdir -p build/signoff
	@rm -f build/signoff/$(1).log.status build/signoff/$(1)_own_checks.log.status
	@{ signoff run $(2) $(SIGNOFF_ARGS) --out build/signoff/$(1); echo $$? > build/signoff/$(1).log.status; } 2>&1 \
	    | tee build/signoff/$(1).log
	@{ $(OWN_CHECKS_RUN) $(4); echo $$? > build/signoff/$(1)_own_checks.log.status; } 2>&1 | tee build/signoff/$(1)_own_checks.log
	@signoff_status=$$(cat build/signoff/$(1).log.status 2>/dev/null || echo none); \
	own_status=$$(cat build/signoff/$(1)_own_checks.log.status 2>/dev/null || echo none); \
	verdict=$$(grep '^SIGNOFF ' build/signoff/$(1).log 2>/dev/null | tail -1); \
	summary=$$(grep '^own checks: ' build/signoff/$(1)_own_checks.log 2>/dev/null | tail -1); \
	echo; \
	echo "$${verdict:-SIGNOFF: no verdict in build/signoff/$(1).log, exit $$signoff_status}"; \
	echo "$${summary:-own checks: no summary in build/signoff/$(1)_own_checks.log, exit $$own_status}"; \
	test "$$signoff_status" = 0 -a -n "$$verdict" -a "$$own_status" = 0 -a -n "$$summary"
endef

OWN_CHECKS_RUN = $(MAKE) --no-print-directory

signoff:
	$(call signoff_run,txf,$(SIGNOFF_CONFIG),layout handoff,own_checks)

eco_config_given:
	@test -n "$(ECO_CONFIG)" || { echo "eco: name the change's sign-off configuration, make eco_signoff ECO_CONFIG=signoff/NAME.toml"; exit 1; }
	@test -f "$(ECO_CONFIG)" || { echo "eco: no configuration $(ECO_CONFIG)"; exit 1; }
	@grep -q '^\[frozen\]' $(ECO_CONFIG) || { echo "eco: $(ECO_CONFIG) has no [frozen] table to hold the change to the base"; exit 1; }

# The patched copy comes first, so that a change without its patch stops before the base is built
eco_signoff: eco_config_given eco_change_given
	$(call signoff_run,$(basename $(notdir $(ECO_CONFIG))),$(ECO_CONFIG),eco_src layout handoff eco_synth eco_layout eco_handoff,eco_own_checks)

# The 1.6 GHz grade's design file is design.json with core_clk at the grade's period.
.PHONY: grade_designs check_grade_designs

grade_designs:
	python3 scripts/grade_design.py design.json $(GRADE_PERIOD_1600) design_1600.json

check_grade_designs:
	python3 scripts/grade_design.py design.json $(GRADE_PERIOD_1600) design_1600.json --check
