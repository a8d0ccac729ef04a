# ============================================================================
# config.mk : ORFS settings of cashmere_bwa, by stage
# ============================================================================

export BWA_ROOT                := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export BWA_FLOW                := $(BWA_ROOT)/flow

# ---------------------------------------------------------------- design

export DESIGN_NAME             = cashmere_bwa
export DESIGN_NICKNAME         = cashmere_bwa
export PLATFORM                = asap7

export VERILOG_FILES           = $(addprefix $(BWA_ROOT)/, \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BWA_ROOT)/design.json"))["files"]))'))
export SDC_FILE                = $(BWA_FLOW)/sdc/cashmere_bwa_func.sdc

MACROS                         = fakeram7_256x256 fakeregfile_128x64 fakeram_256x64
export ADDITIONAL_LEFS         = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS         = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The register file ships no layout.
export GDS_ALLOW_EMPTY         = fake.*

# ---------------------------------------------------------------- corners and cells

# Flops and clock buffers take the first Vt named.
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC

# The macros have a typical view only, so it stands in at both corners.
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export NUM_CORES               = 8

# The stage reports time every path from the ports, which did not end within
# seven minutes once the tree was built, so only the flow's own reports run.
export SKIP_REPORT_METRICS     = 1

# The flow reads the functional constraints in their flow form: scan_en free,
# so that its net is buffered, and the crossings bounded by clock, so that the
# bounds survive the scan flop swap.
export BWA_IN_FLOW        = 1

# ---------------------------------------------------------------- synthesis

export SYNTH_HDL_FRONTEND      = slang
export ABC_CLOCK_PERIOD_IN_PS  = 1176
export ADDER_MAP_FILE          =
export DFF_LIB_FILE            = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# ---------------------------------------------------------------- floorplan

export PRE_FLOORPLAN_TCL       = $(BWA_FLOW)/scripts/outline.tcl
export POST_FLOORPLAN_TCL      = $(BWA_FLOW)/scripts/scan_replace.tcl
export IO_CONSTRAINTS          = $(BWA_FLOW)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL     = $(BWA_FLOW)/scripts/macros.tcl
export TAPCELL_TCL             = $(BWA_FLOW)/scripts/taps.tcl
export PDN_TCL                 = $(BWA_FLOW)/scripts/power_grid.tcl

export MACRO_PLACE_HALO        = 2 2
export MACRO_ROWS_HALO_X       = 1
export MACRO_ROWS_HALO_Y       = 1

# ---------------------------------------------------------------- placement

# At 0.55 the logic packed into the middle of the north band and global
# routing overflowed there; 0.40 spreads it over about half the free area.
export PLACE_DENSITY           = 0.40
export POST_GLOBAL_PLACE_TCL   = $(BWA_FLOW)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL   = $(BWA_FLOW)/scripts/place_repair.tcl

# ---------------------------------------------------------------- clock tree

export PRE_CTS_TCL             = $(BWA_FLOW)/scripts/clock_tree.tcl
# The register tree hangs from the placed trunk of clock_trunk.tcl, which
# adds the tap nets to these arguments with -clk_nets. Large clusters keep the
# buffer count down under each tap (record R8).
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_SL -sink_clustering_size 30 -sink_clustering_max_diameter 60
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(BWA_FLOW)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN       = 10

# ---------------------------------------------------------------- global route

# Repair after global route covers every failing endpoint. With the credit
# update split over two edges, placement met timing with ideal clocks
# (record R11), so the repair only mends what the tree and the routes take.
export TNS_END_PERCENT         = 100

# Global routing stops with an error if overflow is left, so that detailed
# routing starts only from a clean route. The clock nets lose their
# non-default rules first (route_setup.tcl, record R7).
export PRE_GLOBAL_ROUTE_TCL    = $(BWA_FLOW)/scripts/route_setup.tcl
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# ---------------------------------------------------------------- ECO stage

# The ECO stage routes its changes in a session of its own
# (flow/scripts/eco.tcl), so the stock detailed-route step of its folder only
# passes the routed block on. Its final report runs in a make call of its
# own (flow/eco.mk), which keeps the extraction that this setting would skip.
ifeq ($(FLOW_VARIANT),eco)
ifneq ($(filter do-5_2_route,$(MAKECMDGOALS)),)
export SKIP_DETAILED_ROUTE     = 1
endif
endif

# ---------------------------------------------------------------- final report

# M8 and M9 carry the mesh, and the platform gives them no resistance.
export PRE_FINAL_REPORT_TCL    = $(BWA_FLOW)/scripts/layer_rc.tcl
