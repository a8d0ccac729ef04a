# ============================================================================
# timing_view.tcl : one hand-off timing view of the routed block
# ============================================================================

# Run through the ORFS 'run' target with CORNERS set to the one corner of the
# view (flow.mk, views): with several corners loaded, a timing model takes the
# slow corner's clock-to-output for the fast view too, which hides hold misses
# at the integrating level.
#
# The constraints are read in their sign-off form (scan_en held by the mode,
# crossings bounded between cells) and without the input driving cell, which
# the timing model would otherwise count into every arc from the clock port.

set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "timing_view.tcl: CORNERS must name one corner, got '$view_corner'"
}
unset -nocomplain ::env(BWA_IN_FLOW)
set ::env(BWA_VIEW) 1
set ::clock_tree_built 1

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(BWA_FLOW)/sdc/cashmere_bwa_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "timing_view.tcl: $spef is missing; the view needs the routed parasitics"
}
read_spef $spef
set_propagated_clock [all_clocks]

# The model carries the block's own insertion delay; the source latency
# belongs to the integrating level.
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
puts "timing_view.tcl: wrote $::env(DESIGN_NAME)_$view_corner.lib"
