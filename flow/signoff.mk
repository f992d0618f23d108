# Sign-off of the committed design: layout, hand-off views, the whole sign-off run and the own checks

# SIGNOFF_ARGS=--release applies the release bars, under which nothing may stay open.
SIGNOFF_ARGS ?=
SIGNOFF_OUT := build/signoff/txf
SIGNOFF_LOG := build/signoff/txf.log
OWN_CHECKS_LOG := build/signoff/own_checks.log
OWN_CHECKS_RUN = $(MAKE) --no-print-directory own_checks

.PHONY: signoff

# A verdict stands for a commit, so a source that differs from it stops the run before anything is built.
# Sign-off empties its own folder, so the logs stay beside it. The own checks run whatever sign-off gives,
# and the last two lines are sign-off's verdict and the own checks' summary. The own checks start through
# OWN_CHECKS_RUN because make -n runs any line that names $(MAKE), and a dry run must leave the logs alone.
signoff:
	@changed=$$(git status --porcelain); \
	if [ -n "$$changed" ]; then echo "signoff: the sources differ from the commit"; echo "$$changed" | head -20; exit 1; fi
	$(MAKE) --no-print-directory layout handoff
	@mkdir -p build/signoff
	@rm -f $(SIGNOFF_LOG).status $(OWN_CHECKS_LOG).status
	@{ signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT); echo $$? > $(SIGNOFF_LOG).status; } 2>&1 | tee $(SIGNOFF_LOG)
	@{ $(OWN_CHECKS_RUN); echo $$? > $(OWN_CHECKS_LOG).status; } 2>&1 | tee $(OWN_CHECKS_LOG)
	@signoff_status=$$(cat $(SIGNOFF_LOG).status 2>/dev/null || echo none); \
	own_status=$$(cat $(OWN_CHECKS_LOG).status 2>/dev/null || echo none); \
	verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_LOG) 2>/dev/null | tail -1); \
	summary=$$(grep '^own checks: ' $(OWN_CHECKS_LOG) 2>/dev/null | tail -1); \
	echo; \
	echo "$${verdict:-SIGNOFF: no verdict in $(SIGNOFF_LOG), exit $$signoff_status}"; \
	echo "$${summary:-own checks: no summary in $(OWN_CHECKS_LOG), exit $$own_status}"; \
	test "$$signoff_status" = 0 -a -n "$$verdict" -a "$$own_status" = 0 -a -n "$$summary"
