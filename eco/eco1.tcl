# ============================================================================
# eco1.tcl : counters that hold at 0xFFFF, on the release 1.0 block
# ============================================================================

# Run through the ORFS 'run' target (eco1.mk) on release 1.0's final
# database. It writes 6_1_fill.odb in its own results folder, for the stock
# final-report and GDS steps, and eco1_changes.txt with every cell added and
# every net routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Pinned, as in eco1.mk, so that a run repeats exactly
set_thread_count 8

# Two sessions: the edits (ECO1_PART edit, to eco1_edited.odb) and the
# detailed route of the changed nets with fill (route, to 6_1_fill.odb)
set eco1_part $::env(ECO1_PART)
if {$eco1_part ni {edit route}} {
  error "eco1.tcl: ECO1_PART must be edit or route, got '$eco1_part'"
}

set hold_target  $::env(ECO1_HOLD_TARGET)
set setup_room   $::env(ECO1_SETUP_ROOM)
set modes        {func shift}
set cell_flavour _ASAP7_75t_R

# ---------------------------------------------------------------- routing (second session)

# The edited block is routed in a session of its own, so that a stopped
# route starts again from the edits. The nets to route are those of the
# change list, and they alone carry guides and no wires.
if {$eco1_part eq "route"} {
  set_thread_count $::env(ECO1_ROUTE_THREADS)
  log_cmd read_db $::env(RESULTS_DIR)/eco1_edited.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set cells 0
  set nets [dict create]
  set list_file [open $::env(RESULTS_DIR)/eco1_changes.txt]
  # Net names keep their escapes, so the lines are split as text, not as
  # Tcl lists.
  while {[gets $list_file line] >= 0} {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
      fill_removed { set removed_fill [lindex $fields 1] }
      cell         { incr cells }
      net          { dict set nets [string range $line 4 end] 1 }
    }
  }
  close $list_file
  set guided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {![llength [$net getGuides]] || ![dict exists $nets [$net getName]]} {
      utl::error FLW 936 "Net [$net getName] has no wires and is not a guided net of the change list"
    }
    incr guided
  }
  if {$guided != [dict size $nets]} {
    utl::error FLW 937 "$guided nets to route, [dict size $nets] in the change list"
  }

  # The router has never seen the fill of release 1.0, which the stock flow
  # places after its detailed route: with it in place the route of the
  # changed nets was at over a million violations and 38 GB at a fifth of
  # its first pass. It is taken out here and placed again after the route;
  # filler cells are named by row and site, so those away from the new
  # cells come back as they were.
  set fill_before 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr fill_before
    }
  }
  log_cmd remove_fillers
  utl::info FLW 938 "Filler cells taken out before the route: $fill_before"

  set arguments ""
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log {*}$arguments -verbose 1
  set_thread_count 8
  if {![design_is_routed]} {
    utl::error FLW 932 "The ECO's detailed route left unrouted nets"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log

  # Fill and write
  log_cmd filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  set fill_after 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr fill_after
    }
  }
  utl::info FLW 940 [format "ECO: %d cells added, %d nets routed again; filler cells %d before the route (%d taken out at the edits), %d after" \
    $cells $guided $fill_before $removed_fill $fill_after]
  log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# ---------------------------------------------------------------- libraries and block

foreach lib [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $lib
}
log_cmd read_db $::env(ECO1_START)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

# ---------------------------------------------------------------- parasitics and modes

# Via resistances as the sign-off extraction sets them, in ohms a cut
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(RESULTS_DIR)/eco1_start.spef
log_cmd read_spef -name extracted $::env(RESULTS_DIR)/eco1_start.spef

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

# New and changed nets are estimated from placement, the others keep their
# extraction.
est::set_parasitics_src placement

proc report_stage {stage} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    utl::info FLW 901 [format "%-8s %-10s setup WNS %7.1f ps, TNS %8.1f ps, worst hold %6.1f ps" \
      $stage $scene [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}

report_stage start

# ---------------------------------------------------------------- fill around new cells

# Filler cells are taken out in a window around each new cell's place and
# the windows are filled again after the route. Every other cell of release
# 1.0 stays.
set removed_fill 0
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict set fillers [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
utl::info FLW 902 "Filler cells in the start block: [dict size $fillers]"

proc clear_fill {x y half_width {half_height 0.6}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {round(($x - $half_width) * $dbu)}]
  set x1 [expr {round(($x + $half_width) * $dbu)}]
  set y0 [expr {round(($y - $half_height) * $dbu)}]
  set y1 [expr {round(($y + $half_height) * $dbu)}]
  dict for {name box} $::fillers {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
      odb::dbInst_destroy [$block findInst $name]
      dict unset ::fillers $name
      incr ::removed_fill
    }
  }
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / [llength $insts] / $dbu}] [expr {$y / [llength $insts] / $dbu}]]
}

set new_insts {}
set touched [dict create]

proc touch {net} {
  if {![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

proc add_cell {name master_name x y pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name$::cell_flavour]
  if {$master eq "NULL"} {
    utl::error FLW 910 "No master $master_name$::cell_flavour"
  }
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::new_insts $inst
  return $inst
}

# The global router follows every change from here on, so that the changed
# nets get new guides.
log_cmd global_route -start_incremental

# ---------------------------------------------------------------- counters

# Register of each counter's event, in the order of the counter addresses
set event_registers {
  u_line_rx.count_frames u_line_rx.count_drop_bad u_line_rx.count_drop_off
  u_line_rx.count_drop_full u_line_rx.count_framing u_picker.count_urgent
  u_adjust.count_stray_mark u_adjust.count_overrun
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9_]*$} [string map {\\ {}} [$inst getName]] -> register]} {
    dict set registers $register $inst
  }
}

proc register_output {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 911 "Register [$inst getName] has no QN net"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The combinational cells between the given nets and the registers, ports
# and macros that drive them
proc fan_in_cone {nets} {
  set cone [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $cone
}

# In release 1.0's netlist a counter bit's register keeps the count and
# gives its inverse on QN, and the event reaches the increment as the QN of
# its source register (low for an event). Bits 1 to 15 share one qualifier,
# low while the counter is cleared or reset, which forces those bits to 0.
# The qualifier arrives late (the address decode), so it is kept off the
# carry chain:
#   - the carry chain of bits 1 to 15 reads the event as absent while all
#     16 bits are 1 (event_n | full), so those bits hold at 1, and a clear
#     or reset still loads 0 through the qualifier;
#   - bit 0 keeps the plain event, so that a clear on the edge of an event
#     still loads 1, and is set while the counter is full and the
#     qualifier is high (d0 | full & qualifier).
for {set counter 0} {$counter < 8} {incr counter} {
  set bits {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set name "u_core_regs.counter\[[expr {16 * $counter + $bit}]\]"
    if {![dict exists $registers $name]} {
      utl::error FLW 912 "Counter register $name not found"
    }
    lappend bits [dict get $registers $name]
  }
  set source_name [lindex $event_registers $counter]
  if {![dict exists $registers $source_name]} {
    utl::error FLW 913 "Event register $source_name not found"
  }
  set event_net [register_output [dict get $registers $source_name]]

  set data_nets {}
  foreach inst $bits {
    lappend data_nets [[$inst findITerm D] getNet]
  }
  set bit0_cone  [fan_in_cone [lrange $data_nets 0 0]]
  set upper_cone [fan_in_cone [lrange $data_nets 1 end]]

  set event_loads {}
  foreach iterm [$event_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load_name [[$iterm getInst] getName]
    if {[dict exists $upper_cone $load_name]} {
      if {[dict exists $bit0_cone $load_name]} {
        utl::error FLW 916 "Counter $counter: event load $load_name feeds bit 0 and the upper bits"
      }
      lappend event_loads $iterm
    }
  }

  set shared {}
  foreach net [lrange $data_nets 1 end] {
    set inputs {}
    set driver_inst [[driver_of $net] getInst]
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    if {$net eq [lindex $data_nets 1]} {
      set shared [lsort -unique $inputs]
    } else {
      set kept {}
      foreach name $shared {
        if {$name in $inputs} {
          lappend kept $name
        }
      }
      set shared $kept
    }
  }
  if {[llength $shared] != 1 || ![llength $event_loads]} {
    utl::error FLW 914 "Counter $counter: qualifier nets {$shared}, [llength $event_loads] event loads in the upper bits"
  }
  set qualifier [$block findNet [lindex $shared 0]]

  # Detect beside the counter's registers, gates beside their loads
  lassign [centre $bits] x y
  set load_insts {}
  foreach iterm $event_loads {
    lappend load_insts [$iterm getInst]
  }
  lassign [centre $load_insts] gx gy
  lassign [centre [lrange $bits 0 0]] bx by
  clear_fill $x $y 2.5
  clear_fill $gx $gy 1.2
  clear_fill $bx $by 1.2

  set outputs {}
  foreach inst $bits {
    lappend outputs [register_output $inst]
  }
  set prefix eco1_counter${counter}
  set groups {}
  for {set group 0} {$group < 3} {incr group} {
    set net [odb::dbNet_create $block ${prefix}_bits_low_n$group]
    set pins [dict create Y $net]
    foreach pin {A B C D E} output [lrange $outputs [expr {5 * $group}] [expr {5 * $group + 4}]] {
      dict set pins $pin $output
    }
    add_cell ${prefix}_or_$group OR5x1 $x $y $pins
    lappend groups $net
  }
  set not_full [odb::dbNet_create $block ${prefix}_not_full]
  add_cell ${prefix}_or_3 OR4x1 $x $y [dict create A [lindex $groups 0] B [lindex $groups 1] \
    C [lindex $groups 2] D [lindex $outputs 15] Y $not_full]
  set full [odb::dbNet_create $block ${prefix}_full]
  add_cell ${prefix}_inv INVx1 $x $y [dict create A $not_full Y $full]

  set gated [odb::dbNet_create $block ${prefix}_event_n]
  foreach iterm $event_loads {
    $iterm disconnect
    $iterm connect $gated
  }
  add_cell ${prefix}_event_gate OR2x2 $gx $gy [dict create A $event_net B $full Y $gated]

  set bit0_data [[lindex $bits 0] findITerm D]
  set old_data [$bit0_data getNet]
  set new_data [odb::dbNet_create $block ${prefix}_bit0_d]
  $bit0_data disconnect
  $bit0_data connect $new_data
  add_cell ${prefix}_bit0_set AO21x1 $bx $by [dict create A1 $full A2 $qualifier B $old_data Y $new_data]

  utl::info FLW 915 [format "Counter %d: event %s (%d loads gated), qualifier %s, detect at (%.2f, %.2f) um" \
    $counter [$event_net getName] [llength $event_loads] [$qualifier getName] $x $y]
}

report_stage counters
report_checks -path_delay max -scenes func_slow -fields {fanout cap slew} -digits 1

# ---------------------------------------------------------------- hold

# Each endpoint short of the hold target at FF in either mode gets one
# delay cell ahead of its input, the smallest of the HB series that lifts
# it to the target, where its setup slack at SS in both modes leaves room.
# The worst endpoints of release 1.0 are scan inputs whose capture clock
# comes from another tap column about 60 ps late, behind RVT hold buffers
# that a swap cannot slow further. Slacks here are in the Liberty unit (ps).
set delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

proc setup_slack {pin} {
  set worst 1e9
  foreach scene {func_slow shift_slow} {
    foreach path [find_timing_paths -path_delay max -to $pin -scenes $scene] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc hold_slack {pin} {
  set worst 1e9
  foreach scene {func_fast shift_fast} {
    foreach path [find_timing_paths -path_delay min -to $pin -scenes $scene] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Endpoints short of the target at FF, with the worst slack of each
proc short_endpoints {bound} {
  set found [dict create]
  foreach scene {func_fast shift_fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 2000 \
                    -endpoint_path_count 1 -slack_max $bound] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 1]} {
        dict set found $name [list $pin $slack]
      }
    }
  }
  return $found
}

# The endpoints within 14 ps, for the record
set survey [short_endpoints 14]
foreach bound {4 6 8 9 10 10.5 11 14} {
  set count 0
  dict for {name entry} $survey {
    if {[lindex $entry 1] < $bound} {
      incr count
    }
  }
  utl::info FLW 927 [format "Hold: %4d endpoints under %4.1f ps at FF" $count $bound]
}

# A delay cell ahead of one input makes its net lighter, so the other
# loads of that net can come out earlier. The endpoints are therefore read
# again after each round, and a padded endpoint still short gets a larger
# delay cell.
set padded [dict create]
set index 0
for {set round 0} {$round < 3} {incr round} {
  set short [short_endpoints $hold_target]
  set fresh [dict create]
  dict for {name entry} $short {
    if {![dict exists $padded $name]} {
      dict set fresh $name $entry
    }
  }
  utl::info FLW 920 [format "Hold round %d: %d endpoints under %.1f ps at FF, %d without a delay cell" \
    $round [dict size $short] $hold_target [dict size $fresh]]
  if {[dict size $padded] + [dict size $fresh] > $::env(ECO1_HOLD_LIMIT)} {
    utl::error FLW 926 "Hold: more endpoints than the bound of $::env(ECO1_HOLD_LIMIT)"
  }

  # Setup room is read for every endpoint before any cell goes in.
  set roomy {}
  dict for {name entry} $fresh {
    lassign $entry pin slack
    set room [setup_slack $pin]
    if {$room < $setup_room} {
      utl::warn FLW 921 [format "Hold: %s (%.1f ps) has %.1f ps of setup room, no delay cell" $name $slack $room]
      continue
    }
    lappend roomy $name $pin $slack $room
  }

  foreach {name pin slack room} $roomy {
    set load [sta::sta_to_db_pin $pin]
    if {$load eq "NULL" || $load eq ""} {
      utl::warn FLW 925 [format "Hold: %s (%.1f ps) is not a cell pin, no delay cell" $name $slack]
      continue
    }
    lassign [$load getAvgXY] found px py
    clear_fill [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] 1.2
    set old_net [$load getNet]
    touch $old_net
    log_cmd insert_buffer -buffer_cell [lindex $delay_cells 0]$cell_flavour -load_pins $pin \
      -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
      -buffer_name eco1_hold_$index -net_name eco1_hold_net_$index
    set new_net [$load getNet]
    set inst [[driver_of $new_net] getInst]
    if {$new_net eq $old_net || [[$inst getMaster] getName] ne "[lindex $delay_cells 0]$cell_flavour"} {
      utl::error FLW 922 "Hold: no delay cell was inserted before $name"
    }
    touch $new_net
    lappend new_insts $inst
    dict set padded $name [list $pin $inst $slack $room]
    incr index
  }

  # Larger delay cells where the smallest does not reach the target
  for {set size 1} {$size < [llength $delay_cells]} {incr size} {
    set grown 0
    dict for {name entry} $padded {
      lassign $entry pin inst
      if {[[$inst getMaster] getName] ne "[lindex $delay_cells [expr {$size - 1}]]$cell_flavour"
          || [hold_slack $pin] >= $hold_target} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $delay_cells $size]$cell_flavour]
      incr grown
    }
    utl::info FLW 923 "Hold round $round: $grown delay cells grown to [lindex $delay_cells $size]"
    if {$grown == 0} {
      break
    }
  }
  if {![dict size $fresh]} {
    break
  }
}

dict for {name entry} $padded {
  lassign $entry pin inst before room
  utl::info FLW 924 [format "Hold: %s %s, hold %.1f to %.1f ps at FF, setup %.1f to %.1f ps at SS" \
    $name [[$inst getMaster] getName] $before [hold_slack $pin] $room [setup_slack $pin]]
}

report_stage hold

# ---------------------------------------------------------------- legalization

# The new cells alone are legalized, every cell of release 1.0 locked.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Where a window held too few free sites, the new cells get wider windows
# and one more try.
if {[catch {log_cmd detailed_placement} message]} {
  utl::warn FLW 928 "Legalization of the new cells failed ($message); windows widened"
  foreach inst $new_insts {
    lassign [$inst getLocation] ix iy
    clear_fill [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}] 3.0 1.2
  }
  log_cmd detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

report_stage placed

# ---------------------------------------------------------------- guides

# Only the changed nets are routed: their wires are taken off, the
# incremental global route gives them guides, and the guides of every net
# that keeps its wires are cleared, so that the detailed route leaves those
# wires as they are.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
log_cmd global_route -end_incremental

proc unguided {} {
  set nets {}
  foreach name [dict keys $::touched] {
    set net [[ord::get_db_block] findNet $name]
    if {![llength [$net getGuides]]} {
      lappend nets $net
    }
  }
  return $nets
}

# A changed net that the incremental route left without guides (47 of
# 1,093 in the fifth trial) is marked again by connecting one of its pins
# once more, and routed in a second incremental round.
set missing [unguided]
if {[llength $missing]} {
  foreach net $missing {
    utl::warn FLW 933 [format "No guide for changed net %s (%d pins)" [$net getName] [llength [$net getITerms]]]
  }
  log_cmd global_route -start_incremental
  foreach net $missing {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  log_cmd global_route -end_incremental
  set missing [unguided]
}

# Still without guides: guides by hand, M1 over each pin's cell (M1 is
# below the routing layers and full of cell shapes, and a trial with the
# whole net's box on M1 stood at over a million violations), and M2 and M3
# over the pins' box widened by 1.5 um.
proc guide_by_hand {net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set m1 [$tech findLayer M1]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    odb::dbGuide_create $net $m1 $m1 [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set rect [odb::new_Rect [expr {int($x0) - $margin}] [expr {int($y0) - $margin}] \
    [expr {int($x1) + $margin}] [expr {int($y1) + $margin}]]
  foreach layer_name {M2 M3} {
    set layer [$tech findLayer $layer_name]
    odb::dbGuide_create $net $layer $layer $rect 0
  }
}

foreach net $missing {
  guide_by_hand $net
  utl::warn FLW 934 "Guides by hand for changed net [$net getName]"
}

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
utl::info FLW 930 "Nets to route: $guided (changed nets: [dict size $touched])"
if {$guided != [dict size $touched]} {
  utl::error FLW 931 "The nets to route are not the changed nets"
}

# ---------------------------------------------------------------- changes

set list_file [open $::env(RESULTS_DIR)/eco1_changes.txt w]
puts $list_file "# eco1_changes.txt : written by eco/eco1.tcl"
puts $list_file "fill_removed $removed_fill"
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $list_file [format "cell %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach name [lsort [dict keys $touched]] {
  puts $list_file "net $name"
}
close $list_file

log_cmd write_db $::env(RESULTS_DIR)/eco1_edited.odb
utl::info FLW 935 [format "ECO edits written: %d cells added, %d filler cells taken out, %d nets to route" \
  [llength $new_insts] $removed_fill [dict size $touched]]
exit
