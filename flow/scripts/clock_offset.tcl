# ============================================================================
# clock_offset.tcl : macro clock tree and its scheduled offset
# ============================================================================

source $::env(BWA_FLOW)/clock_schedule.tcl

set block [ord::get_db_block]
set delay_cell BUFx2_ASAP7_75t_SL

# ---------------------------------------------------------------- macro branches

# Each macro gets one buffer beside its clock pins, fed from the nearest
# trunk node. It skips the tap, the balance cells and the tap's own tree, so
# every macro is early by construction, and delay cells then set its arrival.
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

proc add_driver {name master input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# The branches of the macros near one trunk node hang from a feed buffer of
# their own beside that node, driven from the node's input. The node then
# drives its taps alone: in run R12 the east node carried 62.6 fF of macro
# branches against 26.9 fF at the west node, and its registers launched
# 82 ps after the captures of the worst setup path at SS.
set feed_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set nodes {}
foreach inst [$block getInsts] {
  if {![regexp {^clock_trunk_} [$inst getName]] || [$inst getName] eq "clock_trunk_root"} {
    continue
  }
  lassign [[$inst findITerm Y] getAvgXY] found x y
  lappend nodes [list $x $y $inst]
}

set by_instance [dict create]
foreach item $::bwa_macro_clocks {
  lassign $item group inst_name pin_name offset
  dict lappend by_instance $inst_name [[$block findInst $inst_name] findITerm $pin_name]
}

set feeds [dict create]
dict for {inst_name iterms} $by_instance {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best {}
  foreach node $nodes {
    set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  lassign $best node_x node_y node
  set node_name [$node getName]
  if {![dict exists $feeds $node_name]} {
    set feed_name clock_macro_feed_[string range $node_name [string length clock_trunk_] end]
    dict set feeds $node_name \
      [add_driver $feed_name $feed_master [[$node findITerm A] getNet] $node_x $node_y]
  }
  # Escaped brackets of the instance name would leave backslashes, which
  # the parasitics reader takes as a syntax error.
  set name clock_macro_[string map {. _ [ _ ] _ \\ {}} $inst_name]
  set leaf_net [add_driver $name $leaf_master [dict get $feeds $node_name] $x $y]
  foreach iterm $iterms {
    $iterm connect $leaf_net
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

proc flop_mean_arrival {property} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [get_property $pin $property]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 911 "No core_clk flops found."
  }
  return [expr {$total / $count}]
}

proc late_offset {pin} {
  return [expr {[get_property $pin arrival_max_rise] - $::bwa_mean_late}]
}

# ---------------------------------------------------------------- delay cells

# One delay cell per early macro and pass, ahead of its buffer so that the
# macro pin keeps a sharp edge, until each is within half the tolerance of
# its build offset (clock_schedule.tcl). Both corners are measured by the
# clock check on the routed block. The register files' two clock pins share
# one net and move together.
for {set pass 0} {$pass < 30} {incr pass} {
  set ::bwa_mean_late [flop_mean_arrival arrival_max_rise]
  set inserted 0
  set done {}
  foreach item $::bwa_macro_clocks {
    lassign $item group inst_name pin_name offset
    if {[lsearch -exact $done $inst_name] >= 0} {
      continue
    }
    lappend done $inst_name
    set pin [get_pins "$inst_name/$pin_name"]
    if {[late_offset $pin] - [dict get $offset build] > -$clock_schedule_tolerance / 2.0} {
      continue
    }
    set buffer [sta::sta_to_db_inst [[lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0] instance]]
    lassign [[$buffer findITerm A] getAvgXY] found x y
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$buffer getName]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_offset_buf -net_name clock_offset_net
    incr inserted
  }
  utl::info FLW 915 "Clock offset pass $pass: $inserted delay cells"
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- result

# The early arrival is the fast corner's, for information.
set ::bwa_mean_late [flop_mean_arrival arrival_max_rise]
set mean_early [flop_mean_arrival arrival_min_rise]
utl::info FLW 916 "core_clk flop mean arrival [format %.1f $::bwa_mean_late] ps late, [format %.1f $mean_early] ps early"
foreach item $::bwa_macro_clocks {
  lassign $item group inst_name pin_name offset
  set pin [get_pins "$inst_name/$pin_name"]
  set early [expr {[get_property $pin arrival_min_rise] - $mean_early}]
  utl::info FLW 917 "$group $inst_name/$pin_name [format %+.1f [late_offset $pin]] ps late, [format %+.1f $early] ps early, scheduled $offset"
}
