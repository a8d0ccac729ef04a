# ============================================================================
# eco_swap.tcl : threshold-voltage trim of the routed ECO block
# ============================================================================

# Fourth session of the ECO stage, sourced by eco.tcl once the block of its
# detailed route (5_0_eco_routed.odb) is loaded and extracted by OpenRCX,
# with func and shift at SS and FF as four scenes. Every change here is a
# swap between the threshold-voltage flavours of one cell, which share their
# outline, pins and metal (the footprint test of eco.tcl), so that no wire
# moves and the extraction stays exact. It lists the swaps in eco_swaps.txt,
# and a session of eco.tcl makes them on the routed block and writes
# 5_1_grt.odb, which the stock fill, final and GDS steps of the folder take.
#
#  1. slew: the driver of every net over its slew limit takes its SLVT
#     flavour;
#  2. setup: every LVT or RVT logic cell in the fan-in of an endpoint
#     within the setup margin at SS whose own slack is within the margin
#     takes its SLVT flavour, and so do such registers with hold room
#     (cone passes); then every such logic cell on the
#     worst path to each such endpoint, in passes;
#  3. hold: behind each endpoint short of hold at any corner, the nearest
#     logic cell with a slower flavour and setup room takes it.
# A net over its slew limit whose driver has no faster flavour, and a long
# one-load net on the worst path of an endpoint still within the setup
# margin, are listed for a buffer, which the patch session of eco.tcl
# inserts and routes.

# Hold target and the setup room that a hold swap must leave, ps
set swap_hold_target 3.0
set swap_setup_room  25.0
set swap_rounds      8
# Wire delay at SS, ps, of a one-load net on the worst path of an endpoint
# within the setup margin, above which the net is listed for a buffer
set setup_buffer_wire 20.0
# Hold slack, ps, that a register needs at its inputs and outputs before the
# cone passes give it its SLVT flavour
set flop_hold_room   10.0
# The buffer that the patch session puts on a net over its slew limit whose
# driver has no faster flavour
set slew_buffer_cell BUFx4_ASAP7_75t_SL
set slew_buffer_drivers [dict create]

set flavour_order {SL L R}

proc flavour_of {name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    return $flavour
  }
  return ""
}

# The master of another flavour with the same footprint, or ""
proc vt_twin {master flavour} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$flavour" twin] || $twin eq $name} {
    return ""
  }
  set found [[ord::get_db] findMaster $twin]
  if {$found eq "NULL" || [footprint $found] != [footprint $master]} {
    return ""
  }
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $found
}

# The next slower flavour of a cell, or ""
proc slower_twin {master} {
  set index [lsearch $::flavour_order [flavour_of [$master getName]]]
  if {$index < 0 || $index + 1 >= [llength $::flavour_order]} {
    return ""
  }
  return [vt_twin $master [lindex $::flavour_order [expr {$index + 1}]]]
}

set swap_log {}
proc swap_cell {inst master step} {
  lappend ::swap_log [list $step [$inst getName] [[$inst getMaster] getName] [$master getName]]
  $inst swapMaster $master
}

proc swaps_of {step} {
  return [llength [lsearch -all -index 0 $::swap_log $step]]
}

# A timing path's cells that may change flavour: logic cells off the clock
# network, neither sequential nor macros
proc path_logic_cells {path} {
  set cells [dict create]
  foreach point [get_property $path points] {
    if {[catch {get_cells -of_objects [get_property $point pin]} cell] || $cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [dict exists $::clock_cell_set [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    if {![dict exists $cells $inst]} {
      dict set cells $inst $cell
    }
  }
  return $cells
}

# A pin by its full name; the name's brackets are escaped for the pattern
proc pin_by_name {name} {
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}

set clock_cell_set [dict create]
foreach name $clock_cells {
  dict set clock_cell_set $name 1
}

report_stage "routed"

# ---------------------------------------------------------------- 1. slew

# Pins over their slew limit in one scene
proc slew_violators {scene} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $scene
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  if {[llength $pins] != [regexp -all {\(VIOLATED\)} $text]} {
    utl::error FLW 975 "Slew report of $scene unreadable"
  }
  return [lsort -unique $pins]
}

for {set round 0} {$round < $swap_rounds} {incr round} {
  set drivers [dict create]
  foreach scene {func_slow shift_slow func_fast shift_fast} {
    foreach name [slew_violators $scene] {
      set pin [pin_by_name $name]
      if {$pin eq ""} {
        utl::error FLW 982 "Slew violator $name not found"
      }
      if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      foreach driver $pin {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {$inst ne "NULL" && ![dict exists $clock_cell_set [$inst getName]]} {
          dict set drivers [$inst getName] $inst
        }
      }
    }
  }
  set swapped 0
  dict for {name inst} $drivers {
    set twin [vt_twin [$inst getMaster] SL]
    if {$twin ne ""} {
      swap_cell $inst $twin slew
      incr swapped
    } else {
      utl::info FLW 983 "Slew round $round: driver $name ([[$inst getMaster] getName]) has no faster flavour"
      dict set slew_buffer_drivers $name $inst
    }
  }
  utl::info FLW 976 "Slew round $round: [dict size $drivers] drivers of nets over the limit, $swapped to SLVT"
  if {!$swapped} {
    break
  }
}
report_stage "slew"

# Each net still over its slew limit whose driver has no faster flavour is
# listed for a buffer, which the patch session inserts and routes.
dict for {name inst} $slew_buffer_drivers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend swap_log [list buffer [$net getName] $name $slew_buffer_cell]
      utl::info FLW 985 "Slew buffer listed on net [$net getName] of $name"
    }
  }
}

# ---------------------------------------------------------------- 2. setup

lassign [slvt_count $block] slvt_cells core_cells
set slvt_bound [expr {int($setup_slvt_share / 100.0 * $core_cells)}]

# Cone passes: every LVT or RVT logic cell in the fan-in of an endpoint
# within the setup margin at SS, whose own worst slack is within the margin
# too, lies on a path short of the margin, and takes SLVT at once. So do the
# registers that launch such paths and the endpoint's own register, where
# their inputs and outputs have at least flop_hold_room of hold slack at
# every corner: in run R17's swap sessions the logic alone left the grant
# loop at -4.7 ps, its launching register in LVT (16 ps of hold slack at its
# output, 23 ps at its scan input). The path
# passes below take the one worst path of each endpoint a pass; in run R16
# they gained about 1 ps a pass at the end and stopped 11.3 ps short after
# 16 passes on one endpoint of the grant loop, whose fan-in holds many paths
# of nearly equal delay.
proc near_setup_endpoints {margin} {
  set pins [dict create]
  foreach scene {func_slow shift_slow} {
    foreach path [find_timing_paths -path_delay max -scenes $scene \
                    -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

# A pin's slack of one kind, ps, or 1e9 where it has none
proc pin_slack {pin kind} {
  set slack [get_property $pin $kind]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# The worst slack of one kind at a cell's outputs
proc output_slack {cell kind} {
  set room 1e9
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set room [expr {min($room, [pin_slack $output $kind])}]
  }
  return $room
}

# A register's hold room: the worst hold slack at its data inputs and its
# outputs, since a faster flavour changes its hold time and its
# clock-to-output delay
proc flop_hold_room {cell} {
  set room [output_slack $cell slack_min]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $input is_register_clock]} {
      set room [expr {min($room, [pin_slack $input slack_min])}]
    }
  }
  return $room
}

# The cells that drive a clock net (tree buffers, delay cells, clock gates,
# the clock multiplexer). Registers sit on the clock nets too, by their
# clock pins, and may change flavour here: in run R17's second swap session
# the set of every cell on a clock net kept the registers out of the cone
# passes.
set clock_driver_set [dict create]
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_driver_set [[$iterm getInst] getName] 1
    }
  }
}

for {set pass 0} {$pass < $setup_passes} {incr pass} {
  set endpoints [near_setup_endpoints $setup_margin]
  set swapped 0
  set cone 0
  set picks {}
  set seen [dict create]
  foreach endpoint $endpoints {
    set endpoint_cell [get_cells -of_objects $endpoint]
    foreach cell [concat [get_fanin -to $endpoint -flat -only_cells] $endpoint_cell] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[dict exists $clock_driver_set [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      incr cone
      set twin [vt_twin $master SL]
      if {$twin eq "" || $slvt_cells >= $slvt_bound} {
        continue
      }
      if {[$master isSequential]} {
        set room [expr {$cell eq $endpoint_cell ? [pin_slack $endpoint slack_max] : [output_slack $cell slack_max]}]
        if {$room < $setup_margin && [flop_hold_room $cell] >= $flop_hold_room} {
          lappend picks $inst $twin
          incr slvt_cells
        }
        continue
      }
      if {[output_slack $cell slack_max] < $setup_margin} {
        lappend picks $inst $twin
        incr slvt_cells
      }
    }
  }
  # Swapped once all are picked, so that each slack is read before any swap
  foreach {inst twin} $picks {
    swap_cell $inst $twin setup
    incr swapped
  }
  utl::info FLW 984 [format "Cone pass %d: %d endpoints within %.0f ps, %d cells in their fan-in, %d to SLVT, worst %.1f ps" \
    $pass [llength $endpoints] $setup_margin $cone $swapped [expr {1e12 * [sta::worst_slack_scene func_slow max]}]]
  if {!$swapped} {
    break
  }
}
report_stage "cone"

for {set pass 0} {$pass < 2 * $setup_passes} {incr pass} {
  set swapped 0
  set count 0
  foreach scene {func_slow shift_slow} {
    set paths [find_timing_paths -path_delay max -scenes $scene \
      -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]
    incr count [llength $paths]
    foreach path $paths {
      foreach {inst cell} [path_logic_cells $path] {
        if {$slvt_cells >= $slvt_bound} {
          break
        }
        set twin [vt_twin [$inst getMaster] SL]
        if {$twin ne ""} {
          swap_cell $inst $twin setup
          incr swapped
          incr slvt_cells
        }
      }
    }
  }
  utl::info FLW 977 [format "Setup pass %d: %d paths within %.0f ps, %d cells to SLVT, worst %.1f ps" \
    $pass $count $setup_margin $swapped [expr {1e12 * [sta::worst_slack_scene func_slow max]}]]
  if {!$swapped} {
    break
  }
}
report_stage "setup"

# ---------------------------------------------------------------- 2b. setup buffers

# On the worst path to each endpoint still within the setup margin, a net of
# one load whose wire takes at least setup_buffer_wire ps at SS is listed
# for a buffer halfway, which the patch session inserts and routes with the
# slew buffers. In run R17's swap session the grant loop was left at
# -4.7 ps with every logic cell in SLVT; its path carried a 53 ps wire from
# an OA21x2 (32 fF) to an OR5x2, whose input slew of 202 ps made it take
# 105 ps.
set setup_buffer_nets [dict create]
foreach endpoint [near_setup_endpoints $setup_margin] {
  # One path a scene comes back; the worst is taken.
  set path [lindex [find_timing_paths -path_delay max -to $endpoint -scenes {func_slow shift_slow} \
                      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  set driver_pin ""
  set driver_arrival 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![string is double -strict $arrival]} {
      utl::error FLW 986 "Setup buffers: no arrival at [get_full_name $pin]"
    }
    if {[get_property $pin direction] eq "output"} {
      set driver_pin $pin
      set driver_arrival $arrival
      continue
    }
    if {$driver_pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set wire [expr {$arrival - $driver_arrival}]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    set driver_pin ""
    if {$wire < $setup_buffer_wire || $net eq "NULL" || $driver_inst eq "NULL"
        || [dict exists $clock_cell_set [$driver_inst getName]]
        || [dict exists $slew_buffer_drivers [$driver_inst getName]]
        || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 1 && ![dict exists $setup_buffer_nets [$net getName]]} {
      dict set setup_buffer_nets [$net getName] 1
      lappend swap_log [list buffer [$net getName] [$driver_inst getName] $slew_buffer_cell]
      utl::info FLW 987 [format "Setup buffer listed on net %s of %s: %.1f ps of wire to %s" \
        [$net getName] [$driver_inst getName] $wire [get_full_name $pin]]
    }
  }
}

# ---------------------------------------------------------------- 3. hold

# Endpoints are found by their pins' hold slack, not by paths: with an
# endpoint short of hold at FF, reading the first path of the min search
# stopped the session in OpenSTA (run R21). From each endpoint the walk goes
# back through the input with the least hold slack, and the first logic cell
# that has a slower flavour and enough setup room at its outputs takes it.
proc hold_endpoint_pins {target} {
  set pins {}
  set candidates [all_registers -data_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set candidates [concat $candidates \
        [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"]]
    }
  }
  foreach pin $candidates {
    if {[pin_slack $pin slack_min] < $target} {
      lappend pins $pin
    }
  }
  return $pins
}

proc hold_pick {pin} {
  for {set level 0} {$level < 4} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [dict exists $::clock_cell_set [$inst getName]]} {
      return ""
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      return ""
    }
    if {[slower_twin $master] ne "" && [output_slack $cell slack_max] >= $::swap_setup_room} {
      return $inst
    }
    set pin ""
    set worst 1e9
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set slack [pin_slack $input slack_min]
      if {$slack < $worst} {
        set worst $slack
        set pin $input
      }
    }
    if {$pin eq ""} {
      return ""
    }
  }
  return ""
}

for {set round 0} {$round < $swap_rounds} {incr round} {
  set endpoints [hold_endpoint_pins $swap_hold_target]
  set picks [dict create]
  foreach pin $endpoints {
    set inst [hold_pick $pin]
    if {$inst ne ""} {
      dict set picks [$inst getName] $inst
    }
  }
  foreach inst [dict values $picks] {
    swap_cell $inst [slower_twin [$inst getMaster]] hold
  }
  utl::info FLW 978 "Hold round $round: [llength $endpoints] endpoints within $swap_hold_target ps of hold, [dict size $picks] cells to a slower flavour"
  if {![dict size $picks]} {
    break
  }
}
report_stage "hold"

# ---------------------------------------------------------------- result

utl::info FLW 979 "Swaps: [swaps_of slew] slew, [swaps_of setup] setup, [swaps_of hold] hold; slew buffers: [swaps_of buffer]"
set list_file [open $::env(RESULTS_DIR)/eco_swaps.txt w]
puts $list_file "# step instance from to; or: buffer net driver buffer-cell (written by flow/scripts/eco_swap.tcl)"
foreach row $swap_log {
  puts $list_file $row
}
close $list_file

utl::info FLW 981 "ECO swaps listed: $::env(RESULTS_DIR)/eco_swaps.txt; patch session started"
next_session patch
