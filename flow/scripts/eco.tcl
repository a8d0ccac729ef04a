# ============================================================================
# eco.tcl : timing and electrical ECO on the routed block
# ============================================================================

# Run through the ORFS 'run' target (eco.mk) on a copy of the routed block,
# 5_route_pre_eco.odb, in a results folder of its own. It writes 5_1_grt.odb
# and 5_1_grt.sdc there, for the stock fill and final steps.
# Six sessions: the first (steps 1 to 3) extracts and swaps, writes
# 5_0_eco_setup.odb and starts the second (steps 4 to 7) on it, which reads
# the same extraction again and writes 5_0_eco_repair.odb for the third,
# the detailed route (step 7), which writes 5_0_eco_routed.odb. eco.mk starts
# the first, the third and the fourth as make steps of their own, so that a
# make stopped between them goes on from the last database written. The fourth extracts the routed block and
# trims it by threshold-voltage swaps alone (step 8, eco_swap.tcl), which it
# lists; the fifth buffers the nets over their slew limit whose driver has
# no faster flavour and routes those nets alone (step 9), and the sixth
# makes the listed swaps (step 10).
# Swaps made outside a repair command leave the
# parasitics estimator with nets marked stale, and repair_design then stops
# with EST-0104 (inconsistent parasitics state), as it did in a trial of this
# stage on a global-route database; a threshold-voltage swap moves no wire,
# so the first session's extraction still holds in the second.
#
#  1. extraction of the routed block (OpenRCX, the platform's rules);
#  2. both modes loaded in their flow form, each at SS and FF;
#  3. setup: threshold-voltage swaps only, which keep every cell's outline
#     and pins, so that no wire moves (func at SS, where setup fails);
#  4. slew, capacitance and fanout: repair_design, with test_mode released
#     from its case analysis so that its nets are seen too;
#  5. hold in both modes at both corners: rounds of one delay buffer before
#     each endpoint short of hold (repair_timing's hold repair first only
#     when ECO_HOLD_ITERATIONS is above zero);
#  6. the clock root at the buffer size that gives the latest core_clk sink
#     the earliest arrival, then the new and reshaped cells legalized with
#     every other cell locked;
#  7. incremental global routing, and in a third session detailed routing
#     of the whole block from its guides;
#  8. slew, setup and hold on the extraction of the new routes, by swaps
#     between flavours of one footprint, since the routes move timing away
#     from the second session's estimate (run R15: setup at SS from -17.4
#     to -24.4 ps, 36 slew misses at SS where the estimate saw one);
#  9. one buffer on each net still over its slew limit whose driver has no
#     faster flavour, with a detailed route of its two nets alone;
# 10. the listed swaps made on the routed block as the route wrote it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Pinned, as NUM_CORES and ROUTE_THREADS in eco.mk, so that a run repeats
# exactly: the sessions that route in detail (route, patch) on
# ECO_ROUTE_THREADS, the others on eight
set eco_threads 8
if {[info exists ::env(ECO_PART)] && $::env(ECO_PART) in {route patch}} {
  set eco_threads $::env(ECO_ROUTE_THREADS)
}
set_thread_count $eco_threads

set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set slew_margin  $::env(ECO_SLEW_MARGIN)
set hold_iterations [expr {[info exists ::env(ECO_HOLD_ITERATIONS)] ? $::env(ECO_HOLD_ITERATIONS) : 0}]
# Passes of the setup step, and the SLVT share of cells (percent) at which
# its swaps stop, below the specification's 25%
set setup_passes     [expr {[info exists ::env(ECO_SETUP_PASSES)] ? $::env(ECO_SETUP_PASSES) : 8}]
set setup_slvt_share 22
set modes        {func shift}
set corners      {slow fast}
set eco_part     [expr {[info exists ::env(ECO_PART)] ? $::env(ECO_PART) : "setup"}]
if {$eco_part ni {setup repair route swap patch apply}} {
  error "eco.tcl: ECO_PART must be setup, repair, route, swap, patch or apply, got '$eco_part'"
}

# The last part that this chain of sessions runs (ECO_LAST): eco.mk starts
# the chain three times, so that each of its results is a database that a
# later make can start from (setup to repair, route, swap to apply).
set eco_parts {setup repair route swap patch apply}
set eco_last [expr {[info exists ::env(ECO_LAST)] ? $::env(ECO_LAST) : "apply"}]
if {$eco_last ni $eco_parts || [lsearch $eco_parts $eco_last] < [lsearch $eco_parts $eco_part]} {
  error "eco.tcl: ECO_LAST must be a part of $eco_parts not before ECO_PART '$eco_part', got '$eco_last'"
}

# Starts the next session on this script, with its output in this log,
# unless this session's part is the chain's last.
# This script's path, kept here: called from a sourced file (eco_swap.tcl),
# [info script] names that file, and run R17's patch session started
# eco_swap.tcl in its place.
set eco_script [file normalize [info script]]
proc next_session {part} {
  if {$::eco_part eq $::eco_last} {
    utl::info FLW 949 "ECO part $::eco_part is the last of this chain; $part is left to the next make step"
    return
  }
  set ::env(ECO_PART) $part
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -exit -no_init -threads 8 -no_splash $::eco_script >@ stdout 2>@ stderr
}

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
      set tns    [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]}]
      set hold   [expr {1e12 * [sta::worst_slack_scene $scene min]}]
      set late   [violators max_delay $scene]
      set early  [violators min_delay $scene]
      if {($setup < 0) != ($late > 0) || ($hold < 0) != ($early > 0)} {
        utl::error FLW 951 "Failing endpoints of $scene unreadable: $late setup, $early hold"
      }
      utl::info FLW 950 [format "%-8s %-5s %-4s  setup %8.1f ps  TNS %10.1f ps  %5d failing  hold %7.1f ps  %4d failing  slew %3d  cap %3d" \
        $stage $mode $corner $setup $tns $late $hold $early \
        [violators max_slew $scene] [violators max_capacitance $scene]]
    }
  }
}

# Masters of equal size, pins and metal obstructions (the threshold-voltage
# flavours of a cell) share a footprint number.
proc footprint {master} {
  set name [$master getName]
  if {![info exists ::footprint_of($name)]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend shapes [$mterm getName] [lsort $boxes]
    }
    # The threshold-voltage implant shapes (RVTN, SLVTP and so on) differ
    # between flavours and meet no wire, so only metal and cut shapes count.
    lappend shapes [lsort [lmap box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {[$layer getType] ni {ROUTING CUT}} {
        continue
      }
      list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    if {![dict exists $::footprints $shapes]} {
      dict set ::footprints $shapes [dict size $::footprints]
    }
    set ::footprint_of($name) [dict get $::footprints $shapes]
  }
  return $::footprint_of($name)
}
set footprints [dict create]

# Master, footprint, location, orientation and nets of every instance
proc placement_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    dict set state [$inst getName] \
      [list [$master getName] [footprint $master] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

# Names of the instances that are new, or whose footprint, place,
# orientation or connections changed
proc changed_insts {before after} {
  set changed {}
  dict for {name now} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 1 end] ne [lrange $now 1 end]} {
      lappend changed $name
    }
  }
  return $changed
}

# A cell on a clock net that changed its footprint takes its old master
# back, so that the clock wire still meets its pin. Swaps of threshold
# voltage stay.
proc restore_clock_cells {block before cells} {
  set restored 0
  foreach name $cells {
    set inst [$block findInst $name]
    lassign [dict get $before $name] master print
    if {$inst ne "NULL" && [footprint [$inst getMaster]] != $print} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  return $restored
}

# Cells that changed footprint during a setup step take their old master
# back: that step may only swap threshold voltages.
proc restore_footprints {block before} {
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      utl::error FLW 960 "Setup step added $name; it may only swap threshold voltages"
    }
    lassign [dict get $before $name] master print
    if {[footprint [$inst getMaster]] != $print} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  return $restored
}

proc count_swaps {block before} {
  set swaps 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr swaps
    }
  }
  return $swaps
}

# ---------------------------------------------------------------- detailed route (third session)

# Every signal wire is taken off and the whole block is routed again from
# the guides of the incremental global route, in the arguments of the stock
# detailed-route step. The routed block is written as 5_1_grt.odb, which the
# stock step of this folder passes on (SKIP_DETAILED_ROUTE, config.mk).
# Routing only the open nets does not work here: on run R15's block the
# router's first pass rerouted every net that has a guide over the old
# wires, and was at 2.19 million violations and 36.8 GB at 60% of that pass.
# The arguments of the stock detailed-route step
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

if {$eco_part eq "route"} {
  log_cmd read_db $::env(RESULTS_DIR)/5_0_eco_repair.odb
  set block [ord::get_db_block]
  set arguments [route_arguments 5_route_drc.rpt]

  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 968 "Signal wires taken off: $destroyed"
  log_cmd detailed_route {*}$arguments

  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  if {![design_is_routed]} {
    utl::error FLW 969 "The ECO's detailed route left unrouted nets"
  }
  log_cmd write_db $::env(RESULTS_DIR)/5_0_eco_routed.odb
  utl::info FLW 956 "ECO block routed and written: $::env(RESULTS_DIR)/5_0_eco_routed.odb; swap session next"
  next_session swap
  exit
}

# ---------------------------------------------------------------- slew buffers (fifth session)

# A net over its slew limit whose driver has no faster flavour (listed by
# the swap session as a buffer row) gets one buffer halfway between its
# driver and its loads. In run R16 one such net was left, 90 um long, 23 fF
# of wire on an AO221x1 already in SLVT. The buffer is legalized with every
# other cell locked, the net's wire is taken off, and only the two nets of
# each buffer are routed: the global route gives guides to every net, and
# the guides of nets that keep their wires are cleared before the detailed
# route, which then routes the guided nets alone and keeps every other wire
# (a full route of the block took 1 h 48 min and 33 GB in run R15). The
# block is written as 5_0_eco_patched.odb, with no extraction read, for the
# apply session.
proc buffer_rows {} {
  set rows {}
  set list_file [open $::env(RESULTS_DIR)/eco_swaps.txt]
  while {[gets $list_file line] >= 0} {
    if {[string index $line 0] ne "#" && [lindex $line 0] eq "buffer"} {
      lappend rows [lrange $line 1 end]
    }
  }
  close $list_file
  return $rows
}

if {$eco_part eq "patch"} {
  set rows [buffer_rows]
  if {![llength $rows]} {
    file copy -force $::env(RESULTS_DIR)/5_0_eco_routed.odb $::env(RESULTS_DIR)/5_0_eco_patched.odb
    utl::info FLW 991 "No slew buffers listed; routed block passed on as 5_0_eco_patched.odb; apply session started"
    next_session apply
    exit
  }
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  log_cmd read_db $::env(RESULTS_DIR)/5_0_eco_routed.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The global router follows every change from here on, so that both nets
  # of each buffer get new guides.
  log_cmd global_route -start_incremental
  set new_insts {}
  set touched [dict create]
  set index 0
  foreach row $rows {
    lassign $row net_name driver_name buffer_master
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 992 "Slew buffer: net $net_name not in the routed block"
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
    if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]
        || [[$driver getInst] getName] ne $driver_name} {
      utl::error FLW 993 "Slew buffer: net $net_name is not the listed net of one driver ($driver_name) and cell loads"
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
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set name eco_slew_buf_$index
    log_cmd insert_buffer -buffer_cell $buffer_master -load_pins $load_pins \
      -location [list $x $y] -buffer_name $name -net_name eco_slew_net_$index
    # insert_buffer may append a number to the names it is given, so the
    # buffer is found as the new driver of the first load.
    set inst NULL
    set load_net [[lindex $loads 0] getNet]
    if {$load_net ne "NULL" && $load_net ne $net} {
      foreach iterm [$load_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
    }
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $buffer_master} {
      utl::error FLW 994 "Slew buffer $name was not inserted"
    }
    set name [$inst getName]
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    utl::info FLW 995 [format "Slew buffer %s (%s) on %s at (%.2f, %.2f) um, %d loads" \
      $name $buffer_master $net_name $x $y [llength $loads]]
    incr index
  }

  # The buffers alone are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  log_cmd global_route -end_incremental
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
  utl::info FLW 996 "Nets to route: $guided (nets of the slew buffers: [dict size $touched])"
  if {$guided != [dict size $touched]} {
    utl::error FLW 999 "The nets to route are not the nets of the slew buffers"
  }
  log_cmd detailed_route {*}[route_arguments 5_patch_drc.rpt]
  if {![design_is_routed]} {
    utl::error FLW 997 "The slew buffers' detailed route left unrouted nets"
  }
  # The block keeps no guides, and the stock detailed-route step would stop
  # on it ('Global routing failed'), so eco.mk passes the routed block on by
  # a copy (run R17: a global route here did not give the guides back).
  log_cmd write_db $::env(RESULTS_DIR)/5_0_eco_patched.odb
  utl::info FLW 998 "Slew buffers routed and written: $::env(RESULTS_DIR)/5_0_eco_patched.odb; apply session started"
  next_session apply
  exit
}

# ---------------------------------------------------------------- swaps applied (sixth session)

# The swap session's database carries its extraction, and a block written
# from it lost wires: in run R16 the stock steps then streamed a GDS with 7
# wires of the database missing and 35,464 V1 enclosure errors. The swaps
# are therefore made again here on the routed block as the route wrote it.
if {$eco_part eq "apply"} {
  log_cmd read_db $::env(RESULTS_DIR)/5_0_eco_patched.odb
  set block [ord::get_db_block]
  set list_file [open $::env(RESULTS_DIR)/eco_swaps.txt]
  set applied 0
  while {[gets $list_file line] >= 0} {
    if {[string index $line 0] eq "#"} {
      continue
    }
    lassign $line step name from to
    if {$step eq "buffer"} {
      continue
    }
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $to]
    if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $from} {
      utl::error FLW 989 "Swap $line does not match the routed block"
    }
    $inst swapMaster $master
    incr applied
  }
  close $list_file
  utl::info FLW 990 "Swaps applied to the routed block: $applied"
  log_cmd write_db $::env(RESULTS_DIR)/5_1_grt.odb
  exit
}

# ---------------------------------------------------------------- libraries and block

foreach lib [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $lib
}
if {$eco_part eq "setup"} {
  log_cmd read_db $::env(RESULTS_DIR)/5_route_pre_eco.odb
} elseif {$eco_part eq "swap"} {
  log_cmd read_db $::env(RESULTS_DIR)/5_0_eco_routed.odb
} else {
  log_cmd read_db $::env(RESULTS_DIR)/5_0_eco_setup.odb
}
set block [ord::get_db_block]

# ---------------------------------------------------------------- parasitics and modes

# Via resistances as the sign-off extraction sets them, in ohms a cut
set spef_file [dict get {setup eco_extracted.spef repair eco_extracted.spef swap eco_routed.spef} $eco_part]
if {$eco_part in {setup swap}} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $::env(RESULTS_DIR)/$spef_file
}
log_cmd read_spef -name extracted $::env(RESULTS_DIR)/$spef_file

# Both modes stay loaded in their flow form, a scene for each corner, so that
# every repair below sees setup and hold in func and shift at SS and FF. The
# SDC helper's record of referenced input delays belongs to one mode, and is
# cleared before the next mode's file is read.
set ::clock_tree_built 1
set clock_nets {}
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef extracted
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef extracted
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc $::env(BWA_FLOW)/sdc/cashmere_bwa_$mode.sdc
  set test_mode($mode) [sta::pin_sim_logic_value [sta::get_port_pin_error pin test_mode]]
  set clock_nets [lsort -unique [concat $clock_nets [sta::find_all_clk_nets]]]
}
set_mode func

# The wire RC of new and changed nets is set per scene, so after the scenes.
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------- clock nets held

set clock_cells {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    lappend clock_cells [[$iterm getInst] getName]
  }
}
set clock_cells [lsort -unique $clock_cells]

# ---------------------------------------------------------------- setup (first session)

# Threshold-voltage swaps only: the outline and pins of each cell stay, so
# its wires still meet it. In each pass every LVT or RVT logic cell on the
# worst path to each failing endpoint of func at SS takes its SLVT flavour,
# and timing is updated once a pass. The flow's repair_timing with the
# vt_swap move took about four minutes an iteration with the four scenes
# loaded, so the swaps are made here directly. Flops, clock cells and macros
# keep their masters, and the swaps stop at the SLVT share bound.
proc slvt_twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  set found [[ord::get_db] findMaster $twin]
  if {$found eq "NULL" || [footprint $found] != [footprint $master]} {
    return ""
  }
  return $found
}

proc slvt_count {block} {
  set slvt 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

if {$eco_part eq "setup"} {
  report_stage "before"
  set before [placement_state $block]

  set clock_cell_set [dict create]
  foreach name $clock_cells {
    dict set clock_cell_set $name 1
  }
  lassign [slvt_count $block] slvt_cells core_cells
  set slvt_bound [expr {int($setup_slvt_share / 100.0 * $core_cells)}]
  for {set pass 0} {$pass < $setup_passes} {incr pass} {
    set paths [find_timing_paths -path_delay max -scenes func_slow \
      -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $setup_margin -sort_by_slack]
    set swapped 0
    foreach path $paths {
      foreach point [get_property $path points] {
        # A port at either end of the path has no cell.
        if {[catch {get_cells -of_objects [get_property $point pin]} cell] || $cell eq ""} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [dict exists $clock_cell_set [$inst getName]]} {
          continue
        }
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || $slvt_cells >= $slvt_bound} {
          continue
        }
        set twin [slvt_twin $master]
        if {$twin ne ""} {
          $inst swapMaster $twin
          incr swapped
          incr slvt_cells
        }
      }
    }
    utl::info FLW 962 [format "Setup pass %d: %d paths within %.0f ps, %d cells to SLVT, worst %.1f ps" \
      $pass [llength $paths] $setup_margin $swapped [expr {1e12 * [sta::worst_slack_scene func_slow max]}]]
    if {$swapped == 0} {
      break
    }
  }
  utl::info FLW 961 "Setup step: [count_swaps $block $before] cells swapped, [restore_footprints $block $before] given their old footprint back"
  log_cmd write_db $::env(RESULTS_DIR)/5_0_eco_setup.odb

  utl::info FLW 964 "Setup step written: $::env(RESULTS_DIR)/5_0_eco_setup.odb; repair session started"
  next_session repair
  exit
}

if {$eco_part eq "swap"} {
  source [file join [file dirname [file normalize [info script]]] eco_swap.tcl]
  exit
}

# ---------------------------------------------------------------- clock nets held (second session)

report_stage "setup"
set setup_wns [sta::worst_slack_scene func_slow max]

foreach net $clock_nets {
  $net setDoNotTouch 1
}
utl::info FLW 952 "Clock nets held: [llength $clock_nets], with [llength $clock_cells] cells on them"

remove_fillers
set before [placement_state $block]
log_cmd global_route -start_incremental

# Unchanged nets keep their extracted parasitics, and changed ones are
# estimated from placement. The routed parasitics source rebuilds nets from
# global routes that detailed routing no longer matches (RSZ-0074).
est::set_parasitics_src placement

# ---------------------------------------------------------------- electrical

# repair_design passes over nets held by case analysis, so test_mode is
# released in both modes while it runs. The slew margin covers the routes
# that are longer than their placement estimate.
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports test_mode]
}
log_cmd repair_design -slew_margin $slew_margin -verbose
foreach mode $modes {
  set_mode $mode
  set_case_analysis $test_mode($mode) [get_ports test_mode]
}
set_mode func
utl::info FLW 959 "Clock cells given their old master back: [restore_clock_cells $block $before $clock_cells]"
report_stage "design"

# ---------------------------------------------------------------- hold

# The buffer bound stops the repair with RSZ-0060 when it is reached; the
# buffers inserted until then stay, and the hold lines below show what is
# left. On the routed block of run R15 its first 120 iterations took six
# minutes and each later one about 25 s, with 450 endpoints inside the
# margin, and -max_iterations did not stop it at 100. It therefore runs
# only when ECO_HOLD_ITERATIONS is above zero (eco.mk sets 0), and the
# delay buffers of the next step serve hold, at one timing update a round.
if {$hold_iterations > 0 && [catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0 \
      -max_buffer_percent 3 -max_iterations $hold_iterations -verbose} message]} {
  utl::warn FLW 958 "Hold repair stopped: $message"
}
utl::info FLW 959 "Clock cells given their old master back: [restore_clock_cells $block $before $clock_cells]"
report_stage "hold"

# ---------------------------------------------------------------- hold, endpoints left

# repair_timing -hold can leave endpoints unmended: in a trial of this stage
# it stopped gaining on the ring output ports in shift at FF (-46.2 ps over
# 200 iterations). Each round below puts one delay buffer in front of every
# endpoint still within half the hold margin in any scene, where that
# endpoint's setup slack in both slow scenes leaves room for one more
# buffer. In the same trial two rounds took func at FF from -22.5 ps
# (125 endpoints) to -3.6 ps (3) and shift at FF from -80.4 to -61.9 ps.
set pad_cell       BUFx2_ASAP7_75t_L
set pad_rounds     8
set pad_setup_room 40
set pad_limit      2000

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
                    -endpoint_path_count 1 -slack_max [expr {$hold_margin / 2.0}]] {
      set pin [get_property $path endpoint]
      dict set short [get_full_name $pin] $pin
    }
  }
  # Setup room is read for every endpoint before any buffer goes in.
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
                  -buffer_name hold_pad_$pads -net_name hold_pad_net_$pads} message]} {
      utl::warn FLW 966 "No delay buffer before $name: $message"
      continue
    }
    incr pads
    incr padded
  }
  utl::info FLW 965 [format "Hold padding round %d: %d endpoints within %.1f ps of hold, %d with %d ps of setup room, %d padded" \
    $round [dict size $short] [expr {$hold_margin / 2.0}] [expr {[llength $roomy] / 2}] $pad_setup_room $padded]
  if {$padded == 0} {
    break
  }
}
report_stage "padded"

set drop [expr {1e12 * ($setup_wns - [sta::worst_slack_scene func_slow max])}]
if {$drop > 1.0} {
  utl::warn FLW 953 [format "Hold and electrical repair cost %.1f ps of func setup at SS" $drop]
}

# Hold buffer share
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    if {![dict exists $before [$inst getName]]} {
      incr hold_added
    }
  }
}
utl::info FLW 957 [format "Hold buffers: %d added, %d in all, %.2f%% of the standard-cell area" \
  $hold_added $hold_count [expr {100 * $hold_area / $cell_area}]]

# ---------------------------------------------------------------- clock root

# The tree step sizes the root before its repair hangs buffers on the
# root's long net. On the routed block the root drives a few short edges,
# and a smaller cell loads the clock multiplexer less: on run R18's final
# block a BUFx12f in place of the BUFx24 made every core_clk sink 5.2 ps
# earlier at SS, a shift of the whole tree that moves no skew. Each
# candidate is timed here, and the root keeps the one that gives the latest
# sink the earliest arrival with the slew at each of its loads within the
# clock slew limit. The arrivals are the latest over the session's scenes
# in the flow constraints, not the clock check's insertion, and only their
# differences are used. Its new outline makes it a reshaped cell, so its two
# nets are routed again with the others. It comes after every repair
# command of the session, since a swap outside one leaves the estimator's
# nets stale (EST-0104, above).
set root_name       clock_trunk_root
set root_candidates {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}
set root_slew_limit 60.0

proc latest_sink {sinks} {
  set latest -1e9
  foreach pin $sinks {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e9 && $time > $latest} {
      set latest $time
    }
  }
  return $latest
}

proc root_load_slew {root} {
  set worst 0
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property [get_pins $name] slew_max_rise])}]
    }
  }
  return $worst
}

set root [$block findInst $root_name]
if {$root eq "NULL"} {
  utl::error FLW 975 "Clock root $root_name not in the block"
}
set root_sinks {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend root_sinks $pin
  }
}
set root_master [$root getMaster]
set root_best   $root_master
set root_first  [latest_sink $root_sinks]
set root_latest $root_first
foreach name $root_candidates {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq $root_master} {
    continue
  }
  $root swapMaster $master
  set latest [latest_sink $root_sinks]
  set slew [root_load_slew $root]
  utl::info FLW 976 [format "Clock root as %s: latest core_clk sink arrival %.1f ps, slew at its loads %.1f ps" \
    $name $latest $slew]
  if {$latest < $root_latest && $slew <= $root_slew_limit} {
    set root_best $master
    set root_latest $latest
  }
}
$root swapMaster $root_best
utl::info FLW 977 [format "Clock root %s: %s, latest core_clk sink arrival %.1f ps (%.1f ps as %s)" \
  $root_name [$root_best getName] $root_latest $root_first [$root_master getName]]
report_stage "root"

# ---------------------------------------------------------------- placement

# Only new cells and cells of a new footprint are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [dict get $before $name] master print location orient
  if {[footprint [$inst getMaster]] == $print && [$inst getLocation] eq $location
      && [$inst getOrient] eq $orient} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# With every other cell locked, a new cell can find no legal site near a
# crowded spot (DPL-0036). The whole block is then legalized with all cells
# free, which the full detailed route below allows.
set legal [expr {![catch {log_cmd detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$legal} {
  utl::warn FLW 963 "Legalization with unchanged cells locked failed ($message); legalizing with all cells free"
  log_cmd detailed_placement
}
check_placement -verbose

set after   [placement_state $block]
set changed [changed_insts $before $after]
utl::info FLW 954 "Cells: [dict size $before] before, [dict size $after] after, [llength $changed] new, moved, reshaped or reconnected"

foreach net $clock_nets {
  $net setDoNotTouch 0
}

# ---------------------------------------------------------------- global route

# The repair, the legalization and the incremental global route take the
# wires off the nets that they change; the third session routes the block.
set touched {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set open_nets 0
set signal_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
      incr open_nets
    }
  }
}
utl::info FLW 955 "Nets on changed cells: [dict size $touched]; signal nets without wires: $open_nets of $signal_nets"

log_cmd write_db $::env(RESULTS_DIR)/5_0_eco_repair.odb
utl::info FLW 964 "ECO repair written: $::env(RESULTS_DIR)/5_0_eco_repair.odb; route session next"
next_session route
