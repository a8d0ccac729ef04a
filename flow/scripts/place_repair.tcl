# ============================================================================
# place_repair.tcl : setup repair on the legal placement
# ============================================================================

# Drivers are sized to their placed loads here, before the tree, because
# repair after the tree starts from far off and runs for hours at this size.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
