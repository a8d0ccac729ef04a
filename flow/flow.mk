# ============================================================================
# flow.mk : physical flow targets of cashmere_bwa
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
FLOW_WORK  := $(CURDIR)/build/flow
FLOW_STAGE := $(FLOW_WORK)/results/asap7/$(TOP)/base

# The platform resets DONT_USE_CELLS, so the flop without a scan twin is
# barred from the command line.
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  RESULTS_DIR=$(FLOW_STAGE) \
  LOG_DIR=$(FLOW_WORK)/logs/asap7/$(TOP)/base \
  REPORTS_DIR=$(FLOW_WORK)/reports/asap7/$(TOP)/base \
  OBJECTS_DIR=$(FLOW_WORK)/objects/asap7/$(TOP)/base \
  NUM_CORES=8 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

.PHONY: synth place ci-flow ci-early ci-floorplan early check-floorplan cts grt route final FORCE

synth:
	$(ORFS) synth

place:
	$(ORFS) place
	$(ORFS) 3_place.odb.def
	$(PYTHON_EXE) flow/scripts/layout_image.py $(FLOW_STAGE)/3_place.odb.def $(FLOW_WORK)/3_place.png
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing_func TIMING_MODE=func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing_shift TIMING_MODE=shift

# CI runs the flow through global placement. The floorplan check judges the
# keep-outs on legal cells, so a session of its own legalizes a copy of the
# global placement beside the constraint checks; the early sign-off run and
# the floorplan check read that copy (ci-early, ci-floorplan).
CI_ODB   := $(FLOW_STAGE)/3_3_place_gp.odb
CI_LEGAL := $(FLOW_STAGE)/ci_legal.odb

ci-flow:
	$(ORFS) $(CI_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_func CI_MODE=func & func=$$!; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_shift CI_MODE=shift & shift=$$!; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_legal.tcl RUN_LOG_NAME_STEM=ci_legal & legal=$$!; \
	wait $$func; func=$$?; wait $$shift; shift=$$?; wait $$legal; legal=$$?; \
	test $$func -eq 0 -a $$shift -eq 0 -a $$legal -eq 0

ci-early:
	$(MAKE) --no-print-directory early EARLY_ODB=$(CI_LEGAL)

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(CI_LEGAL)

EARLY_ODB ?= $(FLOW_STAGE)/3_place.odb

early:
	signoff run $(CONFIG) --early $(EARLY_ODB) --out build/signoff/early

CHECK_ODB ?= $(FLOW_STAGE)/3_place.odb

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(CHECK_ODB)

# ---------------------------------------------------------------- clock tree and routing

# The tree step ends with the functional hold repair, and a session of its
# own then repairs hold with the shift constraints and writes 4_cts.odb.
SHIFT_HOLD := $(FLOW_STAGE)/4_2_shift_hold.odb

cts: $(SHIFT_HOLD)

$(SHIFT_HOLD): $(FLOW_STAGE)/4_1_cts.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold

$(FLOW_STAGE)/4_1_cts.odb: FORCE
	$(ORFS) $@

FORCE:

# Global routing alone, to judge congestion and timing before detailed routing
grt: cts
	$(ORFS) $(FLOW_STAGE)/5_1_grt.odb

route: $(FLOW_STAGE)/5_route.odb

# The ECO stage after routing (eco.mk) repairs the routed block and routes
# the changed nets; the clock ECO stage on its result (clock_eco.mk) routes
# the core_clk trunk again, trims the clock and gives the final block in
# $(BLOCK_STAGE): fill, the final report and the GDS.
final: eco-clock
	$(PYTHON_EXE) flow/scripts/layout_image.py $(BLOCK_STAGE)/6_final.def $(FLOW_WORK)/6_final.png

include flow/eco.mk
include flow/clock_eco.mk
