.PHONY: test checks prechange reset-xcheck withdrawn-search

# what CI runs
test:
	tests/run_ci.sh

# the project's own checks
checks:
	tests/run_checks.sh

prechange:
	scripts/prechange_compare.sh

reset-xcheck:
	scripts/reset_xcheck.sh

# the hand-off views once make handoff has written them
withdrawn-search:
	scripts/withdrawn_search.sh build/views build/abstract build/rsd_channel build/rsd_top \
	  --if-built $(HANDOFF_CHANNEL) --if-built $(HANDOFF_TOP)
