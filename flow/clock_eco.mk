# ============================================================================
# clock_eco.mk : clock ECO stage on the ECO stage's routed block
# ============================================================================

# The ECO stage (eco.mk) ends with a routed block whose swaps are applied
# (its 5_1_grt.odb). This stage takes a copy of it into a results folder of
# its own and:
#  0. eco_trunk.tcl routes the core_clk trunk nets again on M6 and M7;
#  1. eco_trim.tcl lists the balance cells to take out ahead of the latest
#     core_clk taps, the ring_clk load groups to buffer and the signal nets
#     to buffer for slew, timed as the clock check times them;
#  2. eco_clock.tcl makes those changes, pads the endpoints then short of
#     hold, and routes the nets of the changed cells alone;
#  3. the swap, patch and apply sessions of eco.tcl trim the routed block by
#     threshold-voltage swaps (and slew buffers), as in the ECO stage;
#  4. eco_extract.tcl extracts the swapped block, and eco_clock.tcl runs
#     again on it with the list flow/clock_eco_hold.txt and pads the
#     endpoints still short of hold;
#  5. the stock steps fill, write the final report and stream the GDS.
# Its block is the final block: `make final` builds it, and the hand-off
# views, sign-off and the own checks read it from $(BLOCK_STAGE).
ECO_STAGE       := $(FINAL_STAGE)
CLOCK_ECO_STAGE := $(FLOW_WORK)/results/asap7/$(TOP)/eco_clock
CLOCK_ECO_LOGS  := $(FLOW_WORK)/logs/asap7/$(TOP)/eco_clock
BLOCK_STAGE     := $(CLOCK_ECO_STAGE)

# Insertion target at SS in ps (the clock check's limit is 350), ring_clk
# slew target at SS in ps (sign-off's limit is 60 ps at TT) and signal slew
# target at SS in ps (limit 320)
CLOCK_ECO_INSERTION_TARGET ?= 346
CLOCK_ECO_CLOCK_SLEW       ?= 55
CLOCK_ECO_SIGNAL_SLEW      ?= 318
# Hold slack in ps below which an endpoint gets a pad (eco_clock.tcl),
# before the swap sessions and after them
CLOCK_ECO_PAD_SLACK        ?= 0
CLOCK_ECO_HOLD_TARGET      ?= 2

# As ORFS_ECO, in this stage's folder; the thread counts are pinned there.
ORFS_CLOCK_ECO := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=eco_clock \
  RESULTS_DIR=$(CLOCK_ECO_STAGE) \
  LOG_DIR=$(CLOCK_ECO_LOGS) \
  REPORTS_DIR=$(FLOW_WORK)/reports/asap7/$(TOP)/eco_clock \
  OBJECTS_DIR=$(FLOW_WORK)/objects/asap7/$(TOP)/eco_clock \
  NUM_CORES=8 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  ECO_SETUP_PASSES=$(ECO_SETUP_PASSES) \
  ECO_HOLD_ITERATIONS=$(ECO_HOLD_ITERATIONS) \
  ECO_ROUTE_THREADS=$(ROUTE_THREADS) \
  CLOCK_ECO_INSERTION_TARGET=$(CLOCK_ECO_INSERTION_TARGET) \
  CLOCK_ECO_CLOCK_SLEW=$(CLOCK_ECO_CLOCK_SLEW) \
  CLOCK_ECO_SIGNAL_SLEW=$(CLOCK_ECO_SIGNAL_SLEW) \
  CLOCK_ECO_PAD_SLACK=$(CLOCK_ECO_PAD_SLACK)

CLOCK_ECO_TRUNK   := $(CLOCK_ECO_STAGE)/5_0_clock_trunk.odb
CLOCK_ECO_ROUTED  := $(CLOCK_ECO_STAGE)/5_0_eco_routed.odb
CLOCK_ECO_APPLIED := $(CLOCK_ECO_STAGE)/5_1_grt.odb
CLOCK_ECO_HELD    := $(CLOCK_ECO_STAGE)/5_1_hold.odb
.SECONDARY: $(CLOCK_ECO_TRUNK) $(CLOCK_ECO_ROUTED) $(CLOCK_ECO_APPLIED) $(CLOCK_ECO_HELD)

.PHONY: eco-clock

eco-clock: $(CLOCK_ECO_STAGE)/6_final.gds

# The trunk routed again (step 0), a database of its own, so that a change
# to the later steps starts from it
$(CLOCK_ECO_TRUNK): $(ECO_APPLIED) flow/scripts/eco_trunk.tcl
	rm -rf $(CLOCK_ECO_STAGE) $(CLOCK_ECO_LOGS)
	mkdir -p $(CLOCK_ECO_STAGE) $(CLOCK_ECO_LOGS)
	cp $(ECO_APPLIED) $(CLOCK_ECO_STAGE)/5_0_clock_input.odb
	cp $(ECO_STAGE)/5_1_grt.sdc $(CLOCK_ECO_STAGE)/5_1_grt.sdc
	cp $(ECO_STAGE)/1_2_yosys.v $(ECO_STAGE)/1_2_yosys.sdc $(CLOCK_ECO_STAGE)/
	$(ORFS_CLOCK_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_trunk.tcl RUN_LOG_NAME_STEM=5_0_clock_trunk

# The list and the changes, routed (steps 1 and 2)
$(CLOCK_ECO_ROUTED): $(CLOCK_ECO_TRUNK) flow/clock_eco.mk flow/scripts/eco_trim.tcl flow/scripts/eco_clock.tcl
	rm -f $@ $(CLOCK_ECO_STAGE)/eco_clock.txt $(CLOCK_ECO_STAGE)/eco_clock.spef
	$(ORFS_CLOCK_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_trim.tcl RUN_LOG_NAME_STEM=5_0_clock_trim
	$(ORFS_CLOCK_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_clock.tcl RUN_LOG_NAME_STEM=5_0_clock_route

# Swaps, slew buffers and applied swaps (step 3)
$(CLOCK_ECO_APPLIED): $(CLOCK_ECO_ROUTED)
	rm -f $@
	$(ORFS_CLOCK_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
	  RUN_LOG_NAME_STEM=5_0_eco_swap ECO_PART=swap ECO_LAST=apply

# Hold pads on the swapped block (step 4)
$(CLOCK_ECO_HELD): $(CLOCK_ECO_APPLIED) flow/clock_eco_hold.txt flow/scripts/eco_extract.tcl flow/scripts/eco_clock.tcl
	rm -f $@ $(CLOCK_ECO_STAGE)/eco_hold.spef
	$(ORFS_CLOCK_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_1_hold_extract \
	  CLOCK_ECO_INPUT=5_1_grt.odb CLOCK_ECO_SPEF=eco_hold.spef
	$(ORFS_CLOCK_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_clock.tcl RUN_LOG_NAME_STEM=5_1_hold \
	  CLOCK_ECO_INPUT=5_1_grt.odb CLOCK_ECO_SPEF=eco_hold.spef \
	  CLOCK_ECO_LIST=$(CURDIR)/flow/clock_eco_hold.txt CLOCK_ECO_OUTPUT=5_1_hold.odb CLOCK_ECO_DRC=5_hold_drc \
	  CLOCK_ECO_PAD_NAME=eco_hold_pad CLOCK_ECO_PAD_SLACK=$(CLOCK_ECO_HOLD_TARGET)

# Fill, final report and GDS (step 5), as in eco.mk
$(CLOCK_ECO_STAGE)/6_final.gds: $(CLOCK_ECO_HELD)
	cp $(CLOCK_ECO_HELD) $(CLOCK_ECO_STAGE)/5_2_route.odb
	$(ORFS_CLOCK_ECO) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS_CLOCK_ECO) do-finish
	$(ORFS_CLOCK_ECO) do-gds
	rm -f $(CLOCK_ECO_STAGE)/5_0_clock_input.odb $(CLOCK_ECO_STAGE)/5_0_clock_trunk.odb $(CLOCK_ECO_ROUTED) \
	  $(CLOCK_ECO_STAGE)/5_0_eco_patched.odb \
	  $(CLOCK_ECO_STAGE)/eco_clock.spef $(CLOCK_ECO_STAGE)/eco_routed.spef $(CLOCK_ECO_STAGE)/eco_hold.spef
