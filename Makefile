# ============================================================================
# Makefile : build, test and sign-off targets of Cashmere-BWA
# ============================================================================

SHELL   := /bin/bash
TOP     := cashmere_bwa
CONFIG  := signoff/$(TOP).toml

.PHONY: test bench model lint signoff clean

# ---------------------------------------------------------------- verification

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module $(TOP) \
	  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  tb/macros/*.v build/kit_cells.v

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

model:
	$(MAKE) -C protocol

-include flow/flow.mk
