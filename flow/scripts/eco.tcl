# ============================================================================
# eco.tcl : hold repair on the routed block
# ============================================================================

# Run through the ORFS 'run' target in the eco results folder (flow.mk, eco).
# Reads the routed database as detailed routing left it, repairs on extracted
# parasitics, routes the touched nets again and writes 5_route.odb there, from
# which fill, the final report and the GDS are made.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route_pre_eco.odb

# Flow form of the constraints: scan_en free, so that scan-in hold is repaired.
set ::clock_tree_built 1
read_sdc $::env(BWA_FLOW)/sdc/cashmere_bwa_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------- parasitics

proc extract_all {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

extract_all eco_before
eco_report "before repair"

# ---------------------------------------------------------------- repair

set block [ord::get_db_block]
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Only hold is repaired. The setup misses come from the clock tree's skew on
# thousands of endpoints (record R8), where a repair step takes about 40 s.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Every net on a new, moved or resized cell loses its wires.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 930 "ECO: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ---------------------------------------------------------------- routing

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc

extract_all eco_after
eco_report "after repair"
