# ============================================================================
# Makefile : build, test and sign-off targets of Cashmere-BWA
# ============================================================================

SHELL   := /bin/bash
TOP     := cashmere_bwa
CONFIG  := signoff/$(TOP).toml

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
