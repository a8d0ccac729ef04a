# ============================================================================
# Makefile : build, test and sign-off targets of Cashmere-BWA
# ============================================================================

SHELL   := /bin/bash
TOP     := cashmere_bwa
CONFIG  := signoff/$(TOP).toml

# ---------------------------------------------------------------- source dates

# A fresh checkout gives every source a new date, and ORFS judges its stages
# by dates. The goals that build flow results therefore run in a make of their
# own, after the sources whose content matches the last build's record are
# set back to their recorded dates (scripts/source_dates.py). The odd-SERVICES
# bench is among them, since it also keeps its build in build/ by date: a
# goal that did not remove the record could leave results newer than the
# record's dates yet built from other sources.
DATED_GOALS := synth place ci-flow cts grt route eco eco-routed eco-clock final views signoff bench-odd bench-odd-bad

ifndef SOURCE_DATES_SET
DATED_RUN := $(filter $(DATED_GOALS),$(MAKECMDGOALS))
endif

ifneq ($(DATED_RUN),)

.PHONY: $(MAKECMDGOALS) source-dates

$(MAKECMDGOALS): source-dates
	@:

# The dates are recorded even when the build fails: the record holds the
# dates that the build folder was judged against, so a source changed since
# its stage last finished stays newer than that stage's results. A make
# killed before the record leaves none, and the next checkout then rebuilds
# by its own dates.
source-dates:
	@python3 scripts/source_dates.py restore
	@$(MAKE) --no-print-directory SOURCE_DATES_SET=1 $(MAKECMDGOALS); \
	status=$$?; \
	python3 scripts/source_dates.py record || status=1; \
	exit $$status

else

.PHONY: ci bench model signoff

# ---------------------------------------------------------------- continuous integration

ci:
	bash scripts/ci_checks.sh

# ---------------------------------------------------------------- verification

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

model:
	$(MAKE) -C protocol

# ---------------------------------------------------------------- sign-off

# Rebuilds the layout and the hand-off views, then runs the sign-off command
# and the project's own checks of the final layout.
signoff:
	$(MAKE) views
	bash scripts/signoff_all.sh

-include flow/flow.mk
include scripts/handoff.mk
include scripts/gate_checks.mk
include scripts/layout_checks.mk
include scripts/shift_cuts.mk
include scripts/odd_services.mk

endif
