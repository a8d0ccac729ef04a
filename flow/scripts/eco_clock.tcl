# ============================================================================
# eco_clock.tcl : listed clock and slew changes, hold pads and their routes
# ============================================================================

# Third session of the clock ECO stage (flow/clock_eco.mk), run through the
# ORFS 'run' target after eco_trim.tcl. It reads the routed block with its
# trunk routed again (5_0_clock_trunk.odb) and the extraction of
# eco_trim.tcl, both
# modes in their flow form at SS and FF as four scenes (as eco.tcl does),
# and then:
#
#  1. takes out the delay cells listed 'trim' (remove_buffers);
#  2. puts a delay cell ahead of each macro clock buffer listed 'delay';
#  3. puts a buffer on each listed 'split' group of ring_clk loads;
#  4. puts a buffer halfway on each listed 'slew' net;
#  5. puts one delay buffer ahead of every endpoint short of hold in any
#     scene, where both slow scenes leave setup room, in rounds (the trims
#     and the faster trunk move registers against their neighbours);
#  6. legalizes the new cells with every other cell locked;
#  7. routes the nets of every new, removed or reconnected cell: a global
#     route of the block, then a detailed route of those nets alone, every
#     other wire kept (as the patch session of eco.tcl does);
# and writes 5_0_eco_routed.odb, from which the swap, patch and apply
# sessions of eco.tcl go on in this stage's folder.
#
# Changed nets are estimated from placement and every other net keeps its
# extraction, until the routes are extracted by the swap session.
#
# The hold step after the swap sessions runs this script again on their
# block, with no list, the extraction of eco_extract.tcl and its own file
# names (CLOCK_ECO_INPUT, CLOCK_ECO_SPEF, CLOCK_ECO_LIST, CLOCK_ECO_OUTPUT),
# so that steps 5 to 7 alone apply.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Pinned, as in eco.tcl, so that a run repeats exactly
set_thread_count $::env(ECO_ROUTE_THREADS)

set hold_margin $::env(ECO_HOLD_MARGIN)

# Files of the session
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set input_db   [setting CLOCK_ECO_INPUT 5_0_clock_trunk.odb]
set spef_file  [setting CLOCK_ECO_SPEF eco_clock.spef]
set list_name  [setting CLOCK_ECO_LIST eco_clock.txt]
set output_db  [setting CLOCK_ECO_OUTPUT 5_0_eco_routed.odb]
set drc_report [setting CLOCK_ECO_DRC 5_clock_drc]
set pad_name   [setting CLOCK_ECO_PAD_NAME eco_clock_hold]
set modes   {func shift}
set corners {slow fast}

# ---------------------------------------------------------------- procedures

proc violators {check scene} {
  sta::redirect_string_begin
  report_check_types -$check -violators -scenes $scene
  set text [sta::redirect_string_end]
  if {$check in {max_delay min_delay}} {
    return [regexp -all -line {^\S+\s+-\d+\.\d+$} $text]
  }
  return [regexp -all {\(VIOLATED\)} $text]
}

# One line a mode and corner, in ps, for the run record
proc report_stage {stage} {
  foreach mode $::modes {
    foreach corner $::corners {
      set scene  ${mode}_$corner
      set setup  [expr {1e12 * [sta::worst_slack_scene $scene max]}]
      set hold   [expr {1e12 * [sta::worst_slack_scene $scene min]}]
      set late   [violators max_delay $scene]
      set early  [violators min_delay $scene]
      utl::info FLW 1020 [format "%-8s %-5s %-4s  setup %8.1f ps  %5d failing  hold %7.1f ps  %4d failing  slew %3d  cap %3d" \
        $stage $mode $corner $setup $late $hold $early \
        [violators max_slew $scene] [violators max_capacitance $scene]]
    }
  }
}

# Master, location, orientation and nets of every instance
proc placement_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    dict set state [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

# The arguments of the stock detailed-route step (as eco.tcl)
proc route_arguments {report} {
  set arguments ""
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return [concat -output_drc $::env(REPORTS_DIR)/$report \
    -output_maze $::env(RESULTS_DIR)/maze.log $arguments -verbose 1 -drc_report_iter_step 5]
}

# STA pins of instance/pin names as the database spells them (brackets
# escaped)
proc pins_of {names} {
  return [lmap name $names {get_pins $name}]
}

# ---------------------------------------------------------------- block, parasitics, modes

foreach lib [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $lib
}
log_cmd read_db $::env(RESULTS_DIR)/$input_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

log_cmd read_spef -name extracted $::env(RESULTS_DIR)/$spef_file

set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef extracted
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef extracted
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc $::env(BWA_FLOW)/sdc/cashmere_bwa_$mode.sdc
}
set_mode func
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock wires estimated on M5, as the flow's tree step estimates them
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

report_stage "input"

# ---------------------------------------------------------------- listed changes

set trims  {}
set delays {}
set splits {}
set slews  {}
set list_file [open [expr {$list_name eq "none" ? "/dev/null" : [file join $::env(RESULTS_DIR) $list_name]}]]
while {[gets $list_file line] >= 0} {
  if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    trim    { lappend trims [lindex $line 1] }
    delay   { lappend delays [lindex $line 1] }
    split   { lappend splits [lrange $line 1 end] }
    slew    { lappend slews [lrange $line 1 end] }
    default { utl::error FLW 1021 "eco_clock.txt: unknown row '$line'" }
  }
}
close $list_file

# Changed nets are estimated from placement, every other net keeps its
# extraction. The block carries no global route (the patch session of
# eco.tcl clears the guides of routed nets), so the global route of the
# changed nets comes after the changes, in full.
set before [placement_state $block]
est::set_parasitics_src placement

# 1. Delay cells out: balance cells ahead of taps, and offset cells ahead of
# macro buffers.
foreach name $trims {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || !([string match clock_delay* $name] || [string match clock_offset_buf* $name])} {
    utl::error FLW 1022 "Listed delay cell $name is not in the block"
  }
}
if {[llength $trims]} {
  log_cmd remove_buffers {*}$trims
}
foreach name $trims {
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 1023 "Balance cell $name was not taken out"
  }
}
utl::info FLW 1024 "Balance cells taken out: [llength $trims]"

# 2. Delay cells ahead of macro clock buffers, one a row, each at its buffer
set index 0
foreach name $delays {
  set buffer [$block findInst $name]
  if {$buffer eq "NULL" || ![string match clock_macro_* $name]} {
    utl::error FLW 1036 "Listed macro clock buffer $name is not in the block"
  }
  lassign [[$buffer findITerm A] getAvgXY] found x y
  log_cmd insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $name/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_offset_buf -net_name clock_offset_net
  incr index
}
utl::info FLW 1037 "Macro delay cells put in: [llength $delays]"

# 3. ring_clk load groups, each on a buffer of its own
set index 0
foreach row $splits {
  set load_pins [pins_of [lrange $row 3 end]]
  log_cmd insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $load_pins \
    -location [lrange $row 1 2] -buffer_name eco_clock_split_$index -net_name eco_clock_split_net_$index
  incr index
}
utl::info FLW 1025 "ring_clk load groups buffered: [llength $splits]"

# 4. A buffer halfway on each net over the slew target (as the patch
# session of eco.tcl)
set index 0
foreach row $slews {
  lassign $row net_name driver_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 1026 "Slew net $net_name not in the block"
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads] || [[$driver getInst] getName] ne $driver_name} {
    utl::error FLW 1027 "Slew net $net_name is not the listed net of $driver_name and cell loads"
  }
  lassign [$driver getAvgXY] found dx dy
  set lx 0
  set ly 0
  set load_pins {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set lx [expr {$lx + $x}]
    set ly [expr {$ly + $y}]
    lappend load_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set x [expr {($dx + $lx / double([llength $loads])) / 2.0 / $dbu}]
  set y [expr {($dy + $ly / double([llength $loads])) / 2.0 / $dbu}]
  log_cmd insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [pins_of $load_pins] \
    -location [list $x $y] -buffer_name eco_clock_slew_$index -net_name eco_clock_slew_net_$index
  incr index
}
utl::info FLW 1028 "Slew nets buffered: [llength $slews]"
report_stage "changed"

# ---------------------------------------------------------------- hold pads

# As the hold padding of eco.tcl: each round puts one delay buffer ahead of
# every endpoint short of hold in any scene whose setup slack in both slow
# scenes leaves room for it. Short means below CLOCK_ECO_PAD_SLACK (ps),
# which is 0: the swap session's hold step brings the endpoints just above
# it to its own target. With half the ECO stage's hold margin (5 ps) run
# R22 padded 62 endpoints, of which one failed, and six of those pads, on
# input registers by the north edge, stood beside the 43 violations that
# its route could not clear.
set pad_slack [expr {[info exists ::env(CLOCK_ECO_PAD_SLACK)] ? $::env(CLOCK_ECO_PAD_SLACK) : 0.0}]
set pad_cell       BUFx2_ASAP7_75t_L
set pad_rounds     8
set pad_setup_room 40
set pad_limit      400

proc setup_slack_ps {pin} {
  set worst 1e9
  foreach scene {func_slow shift_slow} {
    foreach path [find_timing_paths -path_delay max -to $pin -scenes $scene] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set pads 0
for {set round 0} {$round < $pad_rounds && $pads < $pad_limit} {incr round} {
  set short [dict create]
  foreach scene {func_fast shift_fast func_slow shift_slow} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count $pad_limit \
                    -endpoint_path_count 1 -slack_max $pad_slack] {
      set pin [get_property $path endpoint]
      dict set short [get_full_name $pin] $pin
    }
  }
  set roomy {}
  dict for {name pin} $short {
    if {[setup_slack_ps $pin] >= $pad_setup_room} {
      lappend roomy $name $pin
    }
  }
  set padded 0
  foreach {name pin} $roomy {
    if {$pads >= $pad_limit} {
      break
    }
    if {[catch {insert_buffer -buffer_cell $pad_cell -load_pins $pin \
                  -buffer_name ${pad_name}_$pads -net_name ${pad_name}_net_$pads} message]} {
      utl::warn FLW 1029 "No delay buffer before $name: $message"
      continue
    }
    incr pads
    incr padded
  }
  utl::info FLW 1030 [format "Hold padding round %d: %d endpoints below %.1f ps of hold, %d with %d ps of setup room, %d padded" \
    $round [dict size $short] $pad_slack [expr {[llength $roomy] / 2}] $pad_setup_room $padded]
  if {$padded == 0} {
    break
  }
}
report_stage "padded"

# ---------------------------------------------------------------- placement

# New cells alone are legalized; every cell of the input stays where it is.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------- routes

# The nets of every new cell, every net that a cell pin joined or left, and
# the nets of every removed cell that are still in the block
set after [placement_state $block]
set touched [dict create]
proc touch {name} {
  if {$name eq ""} {
    return
  }
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched $name 1
  }
}
dict for {name now} $after {
  if {![dict exists $before $name]} {
    foreach net_name [lindex $now 3] {
      touch $net_name
    }
    continue
  }
  foreach was_net [lindex [dict get $before $name] 3] now_net [lindex $now 3] {
    if {$was_net ne $now_net} {
      touch $was_net
      touch $now_net
    }
  }
}
dict for {name was} $before {
  if {![dict exists $after $name]} {
    foreach net_name [lindex $was 3] {
      touch $net_name
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1031 "Cells: [dict size $before] before, [dict size $after] after; nets to route again: [dict size $touched]"
if {[dict size $touched] == 0} {
  log_cmd write_db $::env(RESULTS_DIR)/$output_db
  utl::info FLW 1047 "No cell changed; block written unrouted again: $::env(RESULTS_DIR)/$output_db"
  exit
}

# A global route of the whole block, as the flow's global-route step runs
# it, gives the guides; the nets that keep their wires then lose theirs, so
# that the detailed route takes the changed nets alone.
source $::env(FASTROUTE_TCL)
set access_arguments ""
append_env_var access_arguments dbProcessNode -db_process_node 1
append_env_var access_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_arguments
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_${drc_report}.rpt \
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
utl::info FLW 1032 "Nets to route: $guided (nets of the changed cells: [dict size $touched])"
if {$guided != [dict size $touched]} {
  utl::error FLW 1033 "The nets to route are not the nets of the changed cells"
}
log_cmd detailed_route {*}[route_arguments ${drc_report}.rpt]
if {![design_is_routed]} {
  utl::error FLW 1034 "The clock ECO's detailed route left unrouted nets"
}

# Nets of the violations in a detailed route's report
proc violation_nets {report} {
  set nets [dict create]
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          dict set nets [string range $source 4 end] 1
        }
      }
    }
  }
  close $file
  return [list $count [dict keys $nets]]
}

# Violations left where the route squeezed a new cell's net in beside
# nets that kept their wires (run R22's first route: shorts on M2 between
# hold pad nets and their neighbours): the nets of each violation lose
# their wires and are routed again together, up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  lassign [violation_nets $::env(REPORTS_DIR)/${drc_report}.rpt] violations nets
  if {$violations == 0} {
    break
  }
  set destroyed 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 1038 "Route round $round: $violations violations, $destroyed of their nets routed again"
  if {$destroyed == 0} {
    break
  }
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_${drc_report}_$round.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
  file rename -force $::env(REPORTS_DIR)/${drc_report}.rpt $::env(REPORTS_DIR)/${drc_report}_round[expr {$round - 1}].rpt
  log_cmd detailed_route {*}[route_arguments ${drc_report}.rpt]
  if {![design_is_routed]} {
    utl::error FLW 1039 "Route round $round left unrouted nets"
  }
}
lassign [violation_nets $::env(REPORTS_DIR)/${drc_report}.rpt] violations nets
if {$violations} {
  utl::error FLW 1046 "The clock ECO's routes end with $violations violations"
}
log_cmd write_db $::env(RESULTS_DIR)/$output_db
utl::info FLW 1035 "Clock ECO block routed and written: $::env(RESULTS_DIR)/$output_db"
