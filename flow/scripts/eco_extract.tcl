# ============================================================================
# eco_extract.tcl : extraction of a routed clock ECO block
# ============================================================================

# A session of its own: extract_parasitics rewrites the block's wires in
# memory, and a detailed route in the same session then read every routed
# net as broken (run R22's hold step: over a million violations in the
# first iteration, then a crash).

source $::env(SCRIPTS_DIR)/util.tcl

log_cmd read_db $::env(RESULTS_DIR)/$::env(CLOCK_ECO_INPUT)

# Via resistances as in eco_trim.tcl, in ohms a cut
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(RESULTS_DIR)/$::env(CLOCK_ECO_SPEF)
