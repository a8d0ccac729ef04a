# ============================================================================
# placed_timing.tcl : setup slack of the placed block at SS, by clock
# ============================================================================

# Run through the ORFS 'run' target. Both modes are read as sign-off reads
# them, scan_en held, with derates, uncertainty and placement parasitics.
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]
unset -nocomplain ::env(BWA_IN_FLOW)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(BWA_FLOW)/sdc/cashmere_bwa_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "Placed setup timing, mode $mode, corner slow"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  sta::redirect_string_begin
  report_checks -path_group $clock -corner slow -path_delay max -format end \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0
  set ends [sta::redirect_string_end]
  set tns 0.0
  set failing 0
  foreach {line slack} [regexp -all -inline -line {^\S+.*\s(-\d+\.\d+)\s+\(VIOLATED\)$} $ends] {
    set tns [expr {$tns + $slack}]
    incr failing
  }
  sta::redirect_string_begin
  report_checks -path_group $clock -corner slow -path_delay max -format end -group_path_count 1
  set worst [sta::redirect_string_end]
  set wns "none"
  regexp -line {\s(-?\d+\.\d+)\s+\((?:VIOLATED|MET)\)$} $worst -> wns
  puts [format "%-10s WNS %8s ps  TNS %10.1f ps  %d failing endpoints" $clock $wns $tns $failing]
}

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  report_checks -path_group $clock -corner slow -path_delay max -group_path_count 3 \
    -fields {fanout cap slew} -digits 1
}
