# ============================================================================
# post_cts.tcl : port budgets on the built tree, then timing repair
# ============================================================================

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair. The flow has dropped SDC_FILE by
# this stage.
set ::clock_tree_built 1
source $::env(BWA_FLOW)/sdc/cashmere_bwa_func.sdc
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
