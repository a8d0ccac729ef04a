# ============================================================================
# ci_legal.tcl : legal copy of the global placement for CI
# ============================================================================

# CI stops at global placement, and the floorplan check judges keep-outs on
# legal cells. This copy is legalized with the detailed placement step's
# padding but without its repair, and no other goal reads it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# check_placement stops the session on any violation
check_placement -verbose
write_db $::env(RESULTS_DIR)/ci_legal.odb
utl::info FLW 971 "CI legal copy written: $::env(RESULTS_DIR)/ci_legal.odb"
