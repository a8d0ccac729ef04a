# ============================================================================
# eco_trunk.tcl : core_clk trunk nets routed again on M6 and M7
# ============================================================================

# First session of the clock ECO stage (flow/clock_eco.mk), run through the
# ORFS 'run' target on 5_0_clock_input.odb, a copy of the ECO stage's routed
# block. The trunk of core_clk runs 120 to 130 um along the band from the
# root's two wire buffers to the trunk nodes and macro feeds, and the flow's
# global route puts it on M4 and M5 with the rest of the clock nets (one
# layer range for all of them). In run R21 the wire into clock_trunk_2_3
# took 53.4 ps at SS and its slew there was 162 ps. Here the trunk nets
# alone lose their wires and are routed again with the clock layer range
# set to M6 and M7, whose resistance is about 60% of M4's and M5's a micron
# (12 against 20 ohms), every other wire kept. The block is written as
# 5_0_clock_trunk.odb for the next sessions.
#
# The trunk nets are the root's net and, from it, the output net of every
# buffer down to the first tap, balance cell, macro branch or clock gate:
# the root's wire buffers, the trunk nodes and the macro feeds.

source $::env(SCRIPTS_DIR)/util.tcl

# Pinned, as in eco.tcl, so that a run repeats exactly
set_thread_count $::env(ECO_ROUTE_THREADS)

log_cmd read_db $::env(RESULTS_DIR)/5_0_clock_input.odb
set block [ord::get_db_block]

set root [$block findInst clock_trunk_root]
if {$root eq "NULL"} {
  utl::error FLW 1040 "Clock root clock_trunk_root not in the block"
}

# Loads at which the trunk ends
proc trunk_end {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  return [expr {![string match BUF* $master]
    || [regexp {^(clock_tap_|clock_delay|clock_offset_buf|clock_macro_u|clock_gated_)} $name]}]
}

set trunk_nets {}
set todo [list [[$root findITerm Y] getNet]]
while {[llength $todo]} {
  set net  [lindex $todo 0]
  set todo [lrange $todo 1 end]
  lappend trunk_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![trunk_end $inst]} {
      lappend todo [[$inst findITerm Y] getNet]
    }
  }
}
foreach net $trunk_nets {
  utl::info FLW 1041 "Trunk net [$net getName]: [llength [$net getITerms]] pins"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1042 "Trunk nets to route on M6 and M7: [llength $trunk_nets]"

# The flow's global-route settings, then the clock range narrowed. Only nets
# without wires get guides; the others keep their wires.
source $::env(FASTROUTE_TCL)
set_routing_layers -clock M6-M7
set access_arguments ""
append_env_var access_arguments dbProcessNode -db_process_node 1
append_env_var access_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_arguments
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_trunk.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
  } elseif {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$guided != [llength $trunk_nets]} {
  utl::error FLW 1043 "Nets to route: $guided, trunk nets: [llength $trunk_nets]"
}

set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_trunk_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log {*}$arguments -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  utl::error FLW 1044 "The trunk route left unrouted nets"
}

log_cmd write_db $::env(RESULTS_DIR)/5_0_clock_trunk.odb
