# ============================================================================
# post_cts.tcl : port budgets on the built tree, then timing repair
# ============================================================================

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair. The flow has dropped SDC_FILE by
# this stage.
set ::clock_tree_built 1
source $::env(BWA_FLOW)/sdc/cashmere_bwa_func.sdc
estimate_parasitics -placement

source $::env(BWA_FLOW)/scripts/clock_offset.tcl

# Setup repair is bounded, because each step on the propagated tree takes
# about twenty seconds at this size. What is left goes to the routed ECO.
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_iterations 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
