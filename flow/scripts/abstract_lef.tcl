# ============================================================================
# abstract_lef.tcl : abstract LEF of the routed block for the integrating level
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "abstract_lef.tcl: wrote $::env(DESIGN_NAME).lef"
