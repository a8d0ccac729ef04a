# ============================================================================
# eco1.mk : release 1.1 ECO, counters that hold at 0xFFFF
# ============================================================================

ECO1_DIR     := build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1_rtl.patch $(wildcard eco/eco1_bench.patch)
ECO1_COPIED  := rtl model tb

.PHONY: eco1-src

# ---------------------------------------------------------------- patched sources

# The release 1.0 sources are copied and patched in a staging folder, and
# only the files whose content changed are written to the copy, so that a
# new checkout of the same sources leaves the ECO's synthesis up to date.
eco1-src:
	@rm -rf $(ECO1_DIR)/staging
	@mkdir -p $(ECO1_DIR)/staging $(ECO1_SRC)
	@cp -r $(ECO1_COPIED) $(ECO1_DIR)/staging/
	@for patch in $(ECO1_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO1_DIR)/staging < $$patch || exit 1; \
	done
	@rsync -rc --delete $(ECO1_DIR)/staging/ $(ECO1_SRC)/
	@rm -rf $(ECO1_DIR)/staging
	@echo "eco1-src: $(ECO1_PATCHES) applied to a copy in $(ECO1_SRC)"

# ---------------------------------------------------------------- synthesis

# The patched RTL through the block's own synthesis script, for the
# equivalence proof of the ECO's netlist (files.synth of the ECO's
# configuration). The file list is the ECO's design.json.
ECO1_SYNTH := $(FLOW_WORK)/results/asap7/$(TOP)/eco1_synth
ECO1_RTL   := $(addprefix $(CURDIR)/, \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'))

ORFS_ECO1_SYNTH := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=eco1_synth \
  RESULTS_DIR=$(ECO1_SYNTH) \
  LOG_DIR=$(FLOW_WORK)/logs/asap7/$(TOP)/eco1_synth \
  REPORTS_DIR=$(FLOW_WORK)/reports/asap7/$(TOP)/eco1_synth \
  OBJECTS_DIR=$(FLOW_WORK)/objects/asap7/$(TOP)/eco1_synth \
  NUM_CORES=8 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' \
  VERILOG_FILES='$(ECO1_RTL)'

.PHONY: eco1-synth

eco1-synth: eco1-src
	$(ORFS_ECO1_SYNTH) $(ECO1_SYNTH)/1_2_yosys.v

# ---------------------------------------------------------------- ECO stage

ECO1_STAGE := $(FLOW_WORK)/results/asap7/$(TOP)/eco1
ECO1_LOGS  := $(FLOW_WORK)/logs/asap7/$(TOP)/eco1

ORFS_ECO1 := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=eco1 \
  RESULTS_DIR=$(ECO1_STAGE) \
  LOG_DIR=$(ECO1_LOGS) \
  REPORTS_DIR=$(FLOW_WORK)/reports/asap7/$(TOP)/eco1 \
  OBJECTS_DIR=$(FLOW_WORK)/objects/asap7/$(TOP)/eco1 \
  NUM_CORES=8 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

# Endpoints under the hold target (ps) at FF get a delay cell where their
# setup slack at SS is at least the room (ps). The target is the flow's
# hold margin of 10 ps and 0.5 ps for the difference between the stage's
# extraction and sign-off's, which read the worst hold of release 1.0 at
# FF as 4.2 and 4.0 ps. Targets of 14 and 11 ps took in 1,042 and 581
# endpoints, most of them left at the flow's margin by the hold repair of
# release 1.0.
ECO1_HOLD_TARGET ?= 10.5
ECO1_SETUP_ROOM  ?= 40
# Bound on the endpoints that get a delay cell; the stage stops above it.
ECO1_HOLD_LIMIT  ?= 600
ECO1_START       := $(FINAL_STAGE)/6_final.odb

.PHONY: eco1

eco1: $(ECO1_STAGE)/6_final.gds

# The stage reads release 1.0's final database, which make builds first if
# it is not built. Its first session makes the edits and writes
# eco1_edited.odb with the changed nets' guides, and its second routes
# those nets in detail on ROUTE_THREADS (eco.mk), fills and writes
# 6_1_fill.odb. The stock final report and GDS steps follow in the same
# folder.
ECO1_RUN = $(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl \
  ECO1_START=$(ECO1_START) ECO1_HOLD_TARGET=$(ECO1_HOLD_TARGET) \
  ECO1_SETUP_ROOM=$(ECO1_SETUP_ROOM) ECO1_HOLD_LIMIT=$(ECO1_HOLD_LIMIT) \
  ECO1_ROUTE_THREADS=$(ROUTE_THREADS)

$(ECO1_STAGE)/eco1_edited.odb: $(FINAL_STAGE)/6_final.gds eco/eco1.tcl eco/eco1.mk
	rm -rf $(ECO1_STAGE) $(ECO1_LOGS)
	mkdir -p $(ECO1_STAGE) $(ECO1_LOGS)
	cp $(FINAL_STAGE)/6_final.sdc $(ECO1_STAGE)/6_1_fill.sdc
	cp $(FINAL_STAGE)/6_final.sdc $(ECO1_STAGE)/6_final.sdc
	$(ECO1_RUN) RUN_LOG_NAME_STEM=6_0_eco1_edit ECO1_PART=edit

$(ECO1_STAGE)/6_1_fill.odb: $(ECO1_STAGE)/eco1_edited.odb
	$(ECO1_RUN) RUN_LOG_NAME_STEM=6_0_eco1_route ECO1_PART=route

$(ECO1_STAGE)/6_final.gds: $(ECO1_STAGE)/6_1_fill.odb
	$(ORFS_ECO1) do-6_report
	$(ORFS_ECO1) do-gds

# ---------------------------------------------------------------- views and sign-off

# The hand-off views of release 1.0's make (scripts/handoff.mk), written
# from the ECO block into a folder of their own. 'final' is release 1.0's
# block, which the ECO stage has already required, so the sub-make is told
# not to remake it.
ECO1_HANDOFF := build/handoff_eco1

.PHONY: views-eco1 signoff-eco1

views-eco1: eco1
	$(MAKE) --no-print-directory -o final views FINAL_STAGE=$(ECO1_STAGE) HANDOFF_DIR=$(ECO1_HANDOFF)

signoff-eco1: views-eco1 eco1-synth
	bash eco/signoff_eco1.sh

# ---------------------------------------------------------------- datasheet tables

# The port timing tables of the integration datasheet, from the read-back
# files of the hand-off views: release 1.0's alone, or release 1.1's with
# their change from release 1.0
.PHONY: port-timing port-timing-eco1

port-timing:
	@mkdir -p $(ECO1_DIR)
	python3 scripts/port_timing.py build/handoff "release 1.0 (run R19)" > $(ECO1_DIR)/port_timing.rst
	mv $(ECO1_DIR)/port_timing.rst doc/port_timing.rst

port-timing-eco1:
	@mkdir -p $(ECO1_DIR)
	python3 scripts/port_timing.py $(ECO1_HANDOFF) "release 1.1" build/handoff "release 1.0" > $(ECO1_DIR)/port_timing.rst
	mv $(ECO1_DIR)/port_timing.rst doc/port_timing.rst
