# ============================================================================
# handoff.mk : hand-off views of the routed block and their read-back
# ============================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_WORK     = $(abspath $(HANDOFF_DIR))/work

# The sessions read the final database in $(BLOCK_STAGE) and write only
# under $(HANDOFF_DIR).
HANDOFF_RUN = $(ORFS) \
  RESULTS_DIR=$(BLOCK_STAGE) \
  WORK_HOME=$(HANDOFF_WORK) \
  LOG_DIR=$(HANDOFF_WORK)/logs \
  REPORTS_DIR=$(HANDOFF_WORK)/reports \
  OBJECTS_DIR=$(HANDOFF_WORK)/objects \
  NUM_CORES=$(HANDOFF_THREADS) \
  HANDOFF_DIR=$(abspath $(HANDOFF_DIR))

VIEW_MODES   := func shift
VIEW_CORNERS := ss tt ff

# Prints the session's output from the verdict's heading on. The arguments
# are the log name and any settings of read_back.tcl.
read_back = set -o pipefail; $(HANDOFF_RUN) run RUN_SCRIPT=$(CURDIR)/scripts/read_back.tcl \
  RUN_LOG_NAME_STEM=$(1) $(2) 2> /dev/null | sed -n '/^Read-back of/,$$p'

.PHONY: views read-back read-back-bad

# ---------------------------------------------------------------- views

# One session a mode and corner, so that each timing view has its own
# corner's delays. The six sessions and the abstract's run side by side, on
# HANDOFF_THREADS each; each writes its own files and log, and the goal
# fails if any of them fails.
views: final
	@mkdir -p $(HANDOFF_DIR)
	@pids=""; names=""; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    $(HANDOFF_RUN) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_view.tcl \
	      RUN_LOG_NAME_STEM=timing_view_$${mode}_$${corner} \
	      VIEW_MODE=$$mode VIEW_CORNER=$$corner > /dev/null 2>&1 & \
	    pids="$$pids $$!"; names="$$names timing_view_$${mode}_$${corner}"; \
	  done; \
	done; \
	$(HANDOFF_RUN) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract_lef.tcl \
	  RUN_LOG_NAME_STEM=abstract_lef > /dev/null 2>&1 & \
	pids="$$pids $$!"; names="$$names abstract_lef"; \
	status=0; set -- $$names; \
	for pid in $$pids; do \
	  if wait $$pid; then echo "views: $$1 done"; \
	  else echo "views: $$1 FAILED, see $(HANDOFF_WORK)/logs/$$1.log"; status=1; fi; \
	  shift; \
	done; \
	exit $$status
	cp $(BLOCK_STAGE)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(BLOCK_STAGE)/6_final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(BLOCK_STAGE)/6_final.spef $(HANDOFF_DIR)/$(TOP).spef
	cp flow/sdc/$(TOP)_func.sdc flow/sdc/$(TOP)_shift.sdc $(HANDOFF_DIR)/
	cp flow/clock_schedule.tcl doc/clock_schedule.rst $(HANDOFF_DIR)/
	@$(call read_back,read_back) || { echo "views: see $(HANDOFF_WORK)/logs/read_back.log"; exit 1; }

# ---------------------------------------------------------------- read-back

read-back:
	@$(call read_back,read_back) || { echo "read-back: see $(HANDOFF_WORK)/logs/read_back.log"; exit 1; }

# A copy of the SS functional view with the rising clock-to-output of
# client_valid 5% late must fail the read-back on client_* at SS.
BAD_VIEWS = $(HANDOFF_WORK)/bad_views

read-back-bad:
	@mkdir -p $(BAD_VIEWS)
	@awk 'BEGIN { found = 0 } \
	  /pin\("client_valid"\)/ { found = 1 } \
	  found == 1 && /cell_rise/ { found = 2 } \
	  found == 2 && /values\(/ { \
	    match($$0, /"[^"]*"/); \
	    count = split(substr($$0, RSTART + 1, RLENGTH - 2), numbers, ","); \
	    scaled = ""; \
	    for (i = 1; i <= count; i++) scaled = scaled (i > 1 ? "," : "") sprintf("%.5f", numbers[i] * 1.05); \
	    $$0 = substr($$0, 1, RSTART) scaled substr($$0, RSTART + RLENGTH - 1); \
	    found = 3 } \
	  { print }' $(HANDOFF_DIR)/$(TOP)_func_ss.lib > $(BAD_VIEWS)/$(TOP)_func_ss.lib
	@! cmp -s $(HANDOFF_DIR)/$(TOP)_func_ss.lib $(BAD_VIEWS)/$(TOP)_func_ss.lib
	@$(call read_back,read_back_bad,READ_BACK_LIBS=$(BAD_VIEWS) READ_BACK_RUNS=func:ss) \
	  > $(BAD_VIEWS)/report.txt; \
	status=$$?; \
	cat $(BAD_VIEWS)/report.txt; \
	test $$status -ne 0 && tail -n 1 $(BAD_VIEWS)/report.txt | grep -qx 'READ-BACK FAIL' \
	  && grep -q '^FAIL  func  ss  client_\*' $(BAD_VIEWS)/report.txt

# ---------------------------------------------------------------- datasheet tables

# The port timing tables of the integration datasheet, from the read-back
# files of the hand-off views. PORT_TIMING_NAME names the run in the tables.
PORT_TIMING_NAME ?= release 1.1 (run R22)

.PHONY: port-timing

port-timing:
	python3 scripts/port_timing.py $(HANDOFF_DIR) "$(PORT_TIMING_NAME)" > $(HANDOFF_DIR)/port_timing.rst
	mv $(HANDOFF_DIR)/port_timing.rst doc/port_timing.rst
