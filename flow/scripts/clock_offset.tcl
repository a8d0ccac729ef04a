# ============================================================================
# clock_offset.tcl : macro clock tree and its scheduled offset
# ============================================================================

source $::env(BWA_FLOW)/clock_schedule.tcl

set block [ord::get_db_block]
set delay_cell BUFx2_ASAP7_75t_L

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc flop_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [clock_arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 911 "No core_clk flops found."
  }
  return [expr {$total / $count}]
}

# ---------------------------------------------------------------- macro tree

# The macros get a small tree of their own from the clock mux output: the
# root beside the mux, one buffer for the west and one for the east half
# with a repeater half way,
# one for each quarter at the middle of its macros, and one beside each
# macro. It is shallower than the register tree, so every macro is early and
# delay cells then set each one's arrival.
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set leaf_master   [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]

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

# Macros in west-to-east order, each with its clock pins
set by_instance [dict create]
foreach item $::bwa_macro_clocks {
  lassign $item group inst_name pin_name offset
  dict lappend by_instance $inst_name [[$block findInst $inst_name] findITerm $pin_name]
}
set macros {}
dict for {inst_name iterms} $by_instance {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  lappend macros [list $x $y $inst_name $iterms]
}
set macros [lsort -integer -index 0 $macros]

proc centre {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

set mux [$block findInst u_core_clk_mux.u_mux]
lassign [$mux getLocation] x y
set root_net [add_driver clock_macro_root $buffer_master [[$mux findITerm Y] getNet] $x $y]

set count [llength $macros]
set half  [expr {($count + 1) / 2}]
foreach side {west east} first [list 0 $half] last [list [expr {$half - 1}] [expr {$count - 1}]] {
  set members [lrange $macros $first $last]
  lassign [centre $members] x y
  lassign [$mux getLocation] root_x root_y
  set feed_net [add_driver clock_macro_${side}_feed $buffer_master $root_net \
    [expr {($x + $root_x) / 2}] [expr {($y + $root_y) / 2}]]
  set side_net [add_driver clock_macro_$side $buffer_master $feed_net $x $y]
  set split [expr {([llength $members] + 1) / 2}]
  foreach quarter {0 1} from [list 0 $split] to [list [expr {$split - 1}] [expr {[llength $members] - 1}]] {
    set leaves [lrange $members $from $to]
    lassign [centre $leaves] x y
    set quarter_net [add_driver clock_macro_${side}_$quarter $buffer_master $side_net $x $y]
    foreach leaf $leaves {
      lassign $leaf x y inst_name iterms
      # Escaped brackets of the instance name would leave backslashes, which
      # the parasitics reader takes as a syntax error.
      set leaf_net [add_driver clock_macro_[string map {. _ [ _ ] _ \\ {}} $inst_name] $leaf_master $quarter_net $x $y]
      foreach iterm $iterms {
        $iterm connect $leaf_net
      }
    }
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- delay cells

# One delay cell per early macro and pass. The register files' two clock
# pins share one net and move together. A late macro cannot be mended here.
for {set pass 0} {$pass < 30} {incr pass} {
  set reference [flop_mean_arrival]
  set inserted 0
  set done {}
  foreach item $::bwa_macro_clocks {
    lassign $item group inst_name pin_name offset
    if {[lsearch -exact $done $inst_name] >= 0} {
      continue
    }
    lappend done $inst_name
    set pin [get_pins "$inst_name/$pin_name"]
    set error_ps [expr {[clock_arrival $pin] - $reference - $offset}]
    if {$error_ps > -$clock_schedule_tolerance / 2.0} {
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    insert_buffer -buffer_cell $delay_cell -load_pins $loads \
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

set reference [flop_mean_arrival]
utl::info FLW 916 "core_clk flop mean arrival [format %.1f $reference] ps"
foreach item $::bwa_macro_clocks {
  lassign $item group inst_name pin_name offset
  set achieved [expr {[clock_arrival [get_pins "$inst_name/$pin_name"]] - $reference}]
  utl::info FLW 917 "$group $inst_name/$pin_name [format %+.1f $achieved] ps, scheduled $offset"
}
