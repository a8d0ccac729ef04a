# ============================================================================
# eco_trim.tcl : clock and slew changes chosen on the ECO stage's block
# ============================================================================

# Second session of the clock ECO stage (flow/clock_eco.mk), run through the
# ORFS 'run' target on 5_0_clock_trunk.odb, the ECO stage's routed block
# with its core_clk trunk routed again (eco_trunk.tcl). It changes nothing
# in the block: it extracts it, writes the extraction
# for the next session (eco_clock.spef), and lists in eco_clock.txt the
# changes that the next session (eco_clock.tcl) makes:
#
#  trim  CELL            a balance cell ahead of a core_clk tap, or a delay
#                        cell ahead of a macro's clock buffer, to be taken
#                        out, so that the registers below clock earlier;
#  delay BUFFER          a delay cell to be put ahead of a macro's clock
#                        buffer, so that the macro keeps its scheduled
#                        offset from the registers;
#  split NET X Y PINS..  loads of a ring_clk net, to be driven by a buffer of
#                        their own at (X, Y) um;
#  slew  NET DRIVER      a signal net over the slew target, to get a buffer
#                        halfway between its driver and its loads.
#
# Times are read as the clock check reads them (scripts/clock_check.tcl):
# SS Liberty alone, the func constraints in their sign-off form, and the
# block's own OpenRCX extraction, with the via resistances that the ECO
# stage and sign-off use.

source $::env(SCRIPTS_DIR)/util.tcl

set_thread_count 8

# Insertion target in ps: the latest core_clk register at SS, against the
# clock check's 350 ps, with room for the routes of the changed nets and
# the later ECO steps
set insertion_target [expr {[info exists ::env(CLOCK_ECO_INSERTION_TARGET)] ? $::env(CLOCK_ECO_INSERTION_TARGET) : 346.0}]
# Clock slew target at SS in ps, for ring_clk sinks; sign-off limits clock
# slew to 60 ps at TT, and slews at SS are the larger
set clock_slew_target [expr {[info exists ::env(CLOCK_ECO_CLOCK_SLEW)] ? $::env(CLOCK_ECO_CLOCK_SLEW) : 55.0}]
# Signal slew target at SS in ps, against the limit of 320 ps
set signal_slew_target [expr {[info exists ::env(CLOCK_ECO_SIGNAL_SLEW)] ? $::env(CLOCK_ECO_SIGNAL_SLEW) : 318.0}]
# Largest span in um of a group of ring_clk loads that one buffer drives
set split_span 30.0

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
log_cmd read_db $::env(RESULTS_DIR)/5_0_clock_trunk.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Via resistances as the sign-off extraction sets them, in ohms a cut
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(RESULTS_DIR)/eco_clock.spef
log_cmd read_spef $::env(RESULTS_DIR)/eco_clock.spef

set ::clock_tree_built 1
unset -nocomplain ::env(BWA_IN_FLOW)
read_sdc $::env(BWA_FLOW)/sdc/cashmere_bwa_func.sdc
# OpenROAD stops on an arrival query straight after extraction, so timing is
# brought up to date first (scripts/clock_check.tcl).
report_worst_slack -max

# The nets that a removal changes are estimated from placement, with the
# platform's wire RC, and every other net keeps its extraction (as in the
# repair session of eco.tcl). A net whose wire no longer reaches a new load
# would otherwise be timed as if that load sat on the driver.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
est::set_parasitics_src placement

set rows {}

# ---------------------------------------------------------------- core_clk taps

# Registers below a tap: the tap's tree of buffers, down to the first cell
# that is not one (clock_trunk.tcl).
proc tap_sinks {tap} {
  set sinks {}
  set todo [list [get_nets -of_objects [get_pins $tap/Y]]]
  while {[llength $todo] > 0} {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
        lappend todo [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc latest {pins} {
  set latest -1e9
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e9 && $time > $latest} {
      set latest $time
    }
  }
  return $latest
}

proc driver_of {inst} {
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The cell that drives an STA pin's net
proc driver_of_pin {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The latest early arrival of some pins
proc earliest_min {pins} {
  set latest -1e9
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_min_rise])}]
  }
  return $latest
}

# The balance cells ahead of a tap, nearest the tap first
proc balance_chain {tap} {
  set chain {}
  set inst [driver_of $tap]
  while {$inst ne "NULL" && [string match clock_delay* [$inst getName]]} {
    lappend chain $inst
    set inst [driver_of $inst]
  }
  return $chain
}

# A buffer taken out, its loads joined to its input net, as the next
# session does
proc take_out {inst} {
  set name [$inst getName]
  remove_buffers $name
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    utl::error FLW 1012 "Buffer $name was not taken out"
  }
}

set taps [dict create]
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    dict set taps [$inst getName] [tap_sinks [$inst getName]]
  }
}
set all_sinks [concat {*}[dict values $taps]]
set first_latest [latest $all_sinks]
utl::info FLW 1001 [format "core_clk taps: %d, %d registers below them, latest %.1f ps at SS; target %.1f ps" \
  [dict size $taps] [llength $all_sinks] $first_latest $insertion_target]

# Cells come out one at a time, nearest the tap first, until the tap's
# latest register is within the target; timing is read again after each.
# The cell at the far end of the chain, on the trunk's long wire, stays: a
# tap in its place loads the trunk net more than a balance cell does and
# makes the trunk's other taps later (a trial on run R21's block moved the
# latest register of tap column3_0 from 376 ps to 388 ps at SS that way).
# Further passes catch a tap that another's change pushed over the target.
set trimmed {}
for {set pass 0} {$pass < 3} {incr pass} {
  set changed 0
  foreach tap [lsort [dict keys $taps]] {
    set sinks [dict get $taps $tap]
    set before [latest $sinks]
    set now $before
    set removed 0
    foreach cell [lrange [balance_chain [$block findInst $tap]] 0 end-1] {
      if {$now <= $insertion_target} {
        break
      }
      set name [$cell getName]
      take_out $cell
      lappend trimmed $name
      lappend rows [list trim $name]
      incr removed
      incr changed
      set now [latest $sinks]
    }
    if {$removed} {
      utl::info FLW 1002 [format "Tap %s: %d balance cells out, latest register %.1f ps to %.1f ps" \
        $tap $removed $before $now]
    }
    if {$now > $insertion_target} {
      utl::warn FLW 1003 [format "Tap %s: latest register %.1f ps, over the target with one balance cell left" $tap $now]
    }
  }
  if {$changed == 0} {
    break
  }
}

# Mean arrival of the registers below the taps, which the macro offsets of
# the clock schedule are measured against
proc mean_arrival {pins {side max}} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_${side}_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
utl::info FLW 1004 [format "Balance cells out: %d; latest core_clk register %.1f ps (%.1f ps before), mean %.1f ps" \
  [llength $trimmed] [latest $all_sinks] $first_latest [mean_arrival $all_sinks]]

# ---------------------------------------------------------------- macro offsets

# The trims move the registers' mean earlier, and with it every macro's
# offset against them (flow/clock_schedule.tcl). A macro whose late offset
# at SS is then more than half a delay cell after its scheduled offset loses
# delay cells of its own branch (clock_offset.tcl), nearest its buffer
# first, as long as that brings it nearer the scheduled offset; one more
# than half a delay cell before it gets delay cells (below).
source $::env(BWA_FLOW)/clock_schedule.tcl
set half_cell 10.0
set delay_cell BUFx2_ASAP7_75t_SL
set macro_trimmed 0
set macro_added 0
foreach entry $clock_schedule {
  lassign $entry group masters pin_names offset
  set target [dict get $offset ss]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0 || ![clock_schedule_member $entry [$inst getName]]} {
      continue
    }
    set pins {}
    foreach pin_name $pin_names {
      if {[$inst findITerm $pin_name] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/$pin_name]
      }
    }
    set buffer [driver_of_pin [lindex $pins 0]]
    while 1 {
      set reference [mean_arrival $all_sinks]
      set late [expr {[latest $pins] - $reference}]
      set chain {}
      set cell [driver_of $buffer]
      while {$cell ne "NULL" && [string match clock_offset_buf* [$cell getName]]} {
        lappend chain $cell
        set cell [driver_of $cell]
      }
      set chain [lrange $chain 0 end-1]
      if {$late - $target <= $half_cell || ![llength $chain]} {
        break
      }
      set cell [lindex $chain 0]
      set name [$cell getName]
      take_out $cell
      set moved [expr {[latest $pins] - [mean_arrival $all_sinks]}]
      lappend rows [list trim $name]
      incr macro_trimmed
      utl::info FLW 1013 [format "Macro %s (%s): delay cell %s out, late offset %.1f ps to %.1f ps, scheduled %.0f ps" \
        [$inst getName] $group $name $late $moved $target]
    }
    # A macro more than half a delay cell before its scheduled offset gets
    # delay cells ahead of its buffer, as the clock offset step of the tree
    # gives them.
    set added 0
    while {$added < 6} {
      set late [expr {[latest $pins] - [mean_arrival $all_sinks]}]
      if {$target - $late <= $half_cell} {
        break
      }
      lassign [[$buffer findITerm A] getAvgXY] found x y
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$buffer getName]/A] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_offset_buf -net_name clock_offset_net
      lappend rows [list delay [$buffer getName]]
      incr added
      incr macro_added
      utl::info FLW 1019 [format "Macro %s (%s): delay cell in, late offset %.1f ps to %.1f ps, scheduled %.0f ps" \
        [$inst getName] $group $late [expr {[latest $pins] - [mean_arrival $all_sinks]}] $target]
    }
    utl::info FLW 1014 [format "Macro %s (%s): late offset %.1f ps, early %.1f ps at SS, scheduled %.0f ps" \
      [$inst getName] $group [expr {[latest $pins] - [mean_arrival $all_sinks]}] \
      [expr {[earliest_min $pins] - [mean_arrival $all_sinks min]}] $target]
  }
}
utl::info FLW 1015 "Macro delay cells out: $macro_trimmed, in: $macro_added"

# ---------------------------------------------------------------- ring_clk slew

# A ring_clk net with a register over the clock slew target keeps the loads
# nearest its driver; every other group of loads, by x within the span,
# gets a buffer at its centre.
set split_nets [dict create]
foreach pin [all_registers -clock ring_clk -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_target} {
    dict set split_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
foreach net_name [lsort [dict keys $split_nets]] {
  set net [$block findNet $net_name]
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]]} {
    utl::error FLW 1005 "ring_clk net $net_name has no cell driver"
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set groups {}
  set group {}
  foreach load [lsort -integer -index 0 $loads] {
    if {[llength $group] && [lindex $load 0] - [lindex $group 0 0] > $split_span * $dbu} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  lappend groups $group
  # A group whose centre is within the span of the driver stays on the net;
  # every other group gets a buffer at its centre.
  set worst 0.0
  foreach load $loads {
    set worst [expr {max($worst, [get_property [get_pins [lindex $load 2]] slew_max])}]
  }
  set buffered 0
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      set sum_x [expr {$sum_x + [lindex $load 0]}]
      set sum_y [expr {$sum_y + [lindex $load 1]}]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= $split_span * $dbu} {
      continue
    }
    lappend rows [concat [list split $net_name [format %.3f [expr {$centre_x / $dbu}]] \
      [format %.3f [expr {$centre_y / $dbu}]]] [lmap load $group {lindex $load 2}]]
    incr buffered
  }
  if {!$buffered} {
    utl::warn FLW 1016 "ring_clk net $net_name: every load group is within $split_span um of the driver; not buffered"
  }
  utl::info FLW 1006 [format "ring_clk net %s: %d loads, worst slew %.1f ps at SS, %d groups, %d buffered" \
    $net_name [llength $loads] $worst [llength $groups] $buffered]
}
set core_worst 0.0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set core_worst [expr {max($core_worst, [get_property $pin slew_max])}]
}
utl::info FLW 1007 [format "ring_clk nets split: %d; worst core_clk register slew %.1f ps at SS (not changed here)" \
  [dict size $split_nets] $core_worst]

# ---------------------------------------------------------------- signal slew

# Every signal net with a pin over the target gets a buffer. The target is
# set as the design's slew limit, so that the timer lists the pins over it.
# Clock nets are left out: their slews are the tree's (above).
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set_max_transition $signal_slew_target [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_nets [dict create]
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin_name limit slew slack]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq ""} {
    utl::error FLW 1017 "Slew report names $pin_name, which is not a pin"
  }
  set net_name [get_full_name [get_nets -of_objects $pin]]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 1018 "Slew report's net $net_name is not in the block"
  }
  if {[dict exists $clock_nets [$net getName]] || [dict exists $slew_nets [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    utl::warn FLW 1008 [format "Net %s: slew %.1f ps at SS at %s, but no cell driver and cell loads alone; not buffered" [$net getName] $slew $pin_name]
    continue
  }
  dict set slew_nets [$net getName] 1
  lappend rows [list slew [$net getName] $driver]
  utl::info FLW 1009 [format "Net %s: slew %.1f ps at SS at %s, driver %s" [$net getName] $slew $pin_name $driver]
}
utl::info FLW 1010 "Signal nets over the slew target: [dict size $slew_nets]"

# ---------------------------------------------------------------- list

set list_file [open $::env(RESULTS_DIR)/eco_clock.txt w]
puts $list_file "# Clock ECO changes of flow/scripts/eco_trim.tcl: trim CELL, split NET X Y PINS, slew NET DRIVER"
foreach row $rows {
  puts $list_file $row
}
close $list_file
utl::info FLW 1011 "Clock ECO changes listed: [llength $rows] in $::env(RESULTS_DIR)/eco_clock.txt"
