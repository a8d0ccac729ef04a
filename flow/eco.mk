# ============================================================================
# eco.mk : post-route ECO stage of cashmere_bwa
# ============================================================================

# The routed block of the base flow is repaired, and its changed nets
# routed, in a results folder of its own (flow/scripts/eco.tcl); the stock
# steps then fill, write the final report and stream the GDS there. The
# routed block is passed on to the fill step by a copy: the stock
# detailed-route step stops on a block without guides, which the patch
# session leaves (flow/scripts/eco.tcl). Every later
# target (sign-off, views, own checks) reads the final block from
# $(FINAL_STAGE).
FINAL_STAGE := $(FLOW_WORK)/results/asap7/$(TOP)/eco
ECO_LOGS    := $(FLOW_WORK)/logs/asap7/$(TOP)/eco

# Timing margins in ps, slew margin in percent
ECO_HOLD_MARGIN  ?= 10
ECO_SETUP_MARGIN ?= 5
ECO_SLEW_MARGIN  ?= 20
# Passes of the setup step; iterations of repair_timing's hold repair, which
# runs only above 0 (flow/scripts/eco.tcl)
ECO_SETUP_PASSES ?= 8
ECO_HOLD_ITERATIONS ?= 0
# Threads of every detailed route: the base flow's and the ECO sessions'
ROUTE_THREADS := 12

# The thread count is pinned, as in eco.tcl, so that a run repeats exactly.
ORFS_ECO := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=eco \
  RESULTS_DIR=$(FINAL_STAGE) \
  LOG_DIR=$(ECO_LOGS) \
  REPORTS_DIR=$(FLOW_WORK)/reports/asap7/$(TOP)/eco \
  OBJECTS_DIR=$(FLOW_WORK)/objects/asap7/$(TOP)/eco \
  NUM_CORES=8 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  ECO_SETUP_PASSES=$(ECO_SETUP_PASSES) \
  ECO_HOLD_ITERATIONS=$(ECO_HOLD_ITERATIONS) \
  ECO_ROUTE_THREADS=$(ROUTE_THREADS)

ECO_SOURCES := flow/eco.mk flow/scripts/eco.tcl flow/scripts/eco_swap.tcl

# The three chains of ECO sessions (flow/scripts/eco.tcl) are make steps of
# their own, each ending in a database, so that a make stopped in a later
# chain goes on from the last database written: setup and repair (about an
# hour), the detailed route of the whole block (about two hours), and the
# swaps, slew buffers and applied swaps (about an hour and a half). The
# databases between the steps are removed once the GDS is written; being
# secondary, they are not rebuilt while the GDS is newer than the routed
# block and the sources.
ECO_REPAIRED := $(FINAL_STAGE)/5_0_eco_repair.odb
ECO_ROUTED   := $(FINAL_STAGE)/5_0_eco_routed.odb
ECO_APPLIED  := $(FINAL_STAGE)/5_1_grt.odb
.SECONDARY: $(ECO_REPAIRED) $(ECO_ROUTED) $(ECO_APPLIED)

.PHONY: eco eco-routed

eco: $(FINAL_STAGE)/6_final.gds

# The ECO block routed, for a make that has to stop before the swaps
eco-routed: $(ECO_ROUTED)

# The stage starts from the routed block and its constraints. Global
# routing and its repair run on the flow's eight threads; detailed routing
# on ROUTE_THREADS, as do the ECO route and patch sessions (eco.tcl). It is
# the longest step of the flow, its memory is mostly the block's (33.1 GB
# for the full ECO route of run R15 on eight threads, 33.6 GB for the patch
# route of two nets in run R17), and twelve threads leave three of the
# machine's fifteen cores free. Pinned like the rest, so that a run repeats
# exactly.
$(FLOW_STAGE)/5_route.odb: $(SHIFT_HOLD) FORCE
	$(ORFS) $(FLOW_STAGE)/5_1_grt.odb
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) $@ $(FLOW_STAGE)/5_route.sdc

$(ECO_REPAIRED): $(FLOW_STAGE)/5_route.odb $(ECO_SOURCES)
	rm -rf $(FINAL_STAGE) $(ECO_LOGS)
	mkdir -p $(FINAL_STAGE) $(ECO_LOGS)
	cp $(FLOW_STAGE)/5_route.odb $(FINAL_STAGE)/5_route_pre_eco.odb
	cp $(FLOW_STAGE)/5_route.sdc $(FINAL_STAGE)/5_1_grt.sdc
	cp $(FLOW_STAGE)/1_2_yosys.v $(FLOW_STAGE)/1_2_yosys.sdc $(FINAL_STAGE)/
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
	  RUN_LOG_NAME_STEM=5_0_eco_repair ECO_PART=setup ECO_LAST=repair

$(ECO_ROUTED): $(ECO_REPAIRED)
	rm -f $@
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
	  RUN_LOG_NAME_STEM=5_0_eco_route ECO_PART=route ECO_LAST=route

$(ECO_APPLIED): $(ECO_ROUTED)
	rm -f $@
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
	  RUN_LOG_NAME_STEM=5_0_eco_swap ECO_PART=swap ECO_LAST=apply

# The stock steps from detailed routing on run unconditionally, because the
# folder's earlier stages are not built by ORFS's own rules.
$(FINAL_STAGE)/6_final.gds: $(ECO_APPLIED)
	cp $(FINAL_STAGE)/5_1_grt.odb $(FINAL_STAGE)/5_2_route.odb
	$(ORFS_ECO) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS_ECO) do-finish
	$(ORFS_ECO) do-gds
	rm -f $(FINAL_STAGE)/5_route_pre_eco.odb $(FINAL_STAGE)/5_0_eco_setup.odb \
	  $(ECO_REPAIRED) $(ECO_ROUTED) $(FINAL_STAGE)/5_0_eco_patched.odb \
	  $(FINAL_STAGE)/eco_extracted.spef $(FINAL_STAGE)/eco_routed.spef
