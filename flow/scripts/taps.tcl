# ============================================================================
# taps.tcl : row cutting around macros, end caps and well taps
# ============================================================================

# Taps stand 40 um apart in each row and alternate between rows, so no cell
# is more than 20 um from a tap along either well, short rows included.
tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
