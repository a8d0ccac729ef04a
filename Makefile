# ============================================================================
# Makefile : build, test and sign-off targets of Cashmere-BWA
# ============================================================================

SHELL   := /bin/bash
TOP     := cashmere_bwa
CONFIG  := signoff/$(TOP).toml

.PHONY: ci bench model

# ---------------------------------------------------------------- continuous integration

ci:
	bash scripts/ci_checks.sh

# ---------------------------------------------------------------- verification

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

model:
	$(MAKE) -C protocol

-include flow/flow.mk
include scripts/gate_checks.mk
