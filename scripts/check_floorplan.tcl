# ============================================================================
# check_floorplan.tcl : placed floorplan, pins, scan chains and flow layers
# ============================================================================

set failures 0

proc check {name ok detail} {
  puts [format "%-5s %-26s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Overlap of two boxes given as {xmin ymin xmax ymax}, zero when they touch.
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0}]
}

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Non-buffer loads of a net, followed through buffers.
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[loads_of [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Driver of a net, followed back through buffers: {inst OBJECT}, {port OBJECT}
# or nothing.
proc source_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [source_of [[$inst findITerm A] getNet]]
      }
      return [list inst $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port $bterm]
  }
  return {}
}

# Clock root of a flop's clock net, through inverters and clock gates.
proc clock_root {net} {
  while {1} {
    lassign [source_of $net] kind driver
    if {$kind ne "inst"} {
      return [expr {$kind eq "port" ? [$driver getName] : ""}]
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match INV* $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
}

# A synchronizer flop is named sync_stage, or takes its D from one through
# buffers and inverters.
proc in_synchronizer {inst} {
  if {[string match *sync_stage* [$inst getName]]} {
    return 1
  }
  lassign [source_of [[$inst findITerm D] getNet]] kind driver
  while {$kind eq "inst" && [string match INV* [[$driver getMaster] getName]]} {
    lassign [source_of [[$driver findITerm A] getNet]] kind driver
  }
  return [expr {$kind eq "inst" && [string match *sync_stage* [$driver getName]]}]
}

# ---------------------------------------------------------------- database

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
if {![file exists $odb]} {
  puts "FAIL  database                   $odb is missing"
  exit 1
}
read_db $odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set row_site   [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]

# ---------------------------------------------------------------- flow settings

set limits [open $::env(BWA_ROOT)/signoff/cashmere_bwa.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits

check min_routing_layer [expr {$::env(MIN_ROUTING_LAYER) eq "M2"}] "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER), M2 expected"
check max_routing_layer [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), $top_layer in the limits"
check pin_layers [expr {$::env(IO_PLACER_H) eq "M4" && $::env(IO_PLACER_V) eq "M5"}] \
  "IO_PLACER_H $::env(IO_PLACER_H), IO_PLACER_V $::env(IO_PLACER_V)"
check corners [expr {$::env(CORNERS) eq "slow fast"}] "CORNERS $::env(CORNERS)"
check primary_vt [expr {[lindex $::env(ASAP7_USE_VT) 0] eq "LVT"}] "ASAP7_USE_VT $::env(ASAP7_USE_VT)"
check dont_use_flop [expr {[lsearch -glob $::env(DONT_USE_CELLS) DFFHQx4*] >= 0}] "DONT_USE_CELLS $::env(DONT_USE_CELLS)"

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
check signal_pin_layers [expr {[llength $high] == 0}] "[llength $high] signal pins above $top_layer [lrange $high 0 3]"

set supply_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend supply_pins [[$box getTechLayer] getName]
        }
      }
    }
  }
}
check supply_pin_layer [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "M9"}] \
  "[llength $supply_pins] supply pins on [lsort -unique $supply_pins]"

# ---------------------------------------------------------------- outline

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
check outline [expr {abs($core_width / 585.0 - 1) < 0.03 && abs($core_height / 146.0 - 1) < 0.03}] \
  [format "core %.2f x %.2f um, 585 x 146 planned" $core_width $core_height]
check aspect [expr {abs($core_width / $core_height - 4.0) < 0.1}] [format "%.3f, 4:1 planned" [expr {$core_width / $core_height}]]
check die_margin [expr {[tcl::mathfunc::min {*}$margins] >= 1.0 && [tcl::mathfunc::max {*}$margins] <= 5.0}] \
  "core to die $margins um"

# ---------------------------------------------------------------- cells

set cell_area  0.0
set macro_area 0.0
set vt_count [dict create L 0 R 0 SL 0]
set cells 0
set macros {}
set std_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    dict incr vt_count $vt
    incr cells
  }
  lappend std_boxes [box [$inst getBBox]]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
check utilization [expr {$utilization >= 0.40 && $utilization <= 0.70}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]
set slvt [expr {$cells ? double([dict get $vt_count SL]) / $cells : 0.0}]
check slvt_share [expr {$slvt <= 0.25}] [format "%.1f%% SLVT of %d cells (LVT %d, RVT %d)" [expr {100 * $slvt}] $cells \
  [dict get $vt_count L] [dict get $vt_count R]]

# ---------------------------------------------------------------- macros

set banks {}
set north {}
foreach inst $macros {
  if {[regexp {u_bank(\d+)(\.|$)} [$inst getName] -> index]} {
    dict set banks $index $inst
  } else {
    lappend north $inst
  }
}
check bank_count [expr {[dict size $banks] == 12 && [llength $macros] == 17}] \
  "[dict size $banks] banks, [llength $macros] macros"

set legal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend legal "[$inst getName] [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend legal "[$inst getName] outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend legal "[$inst getName] off the site grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [box $box] [box [$other getBBox]]] > 0} {
      lappend legal "[$inst getName] overlaps [$other getName]"
    }
  }
}
check macro_placement [expr {[llength $legal] == 0}] "[llength $macros] fixed on the site grid, no overlap [lrange $legal 0 2]"

set orient_faults {}
set south_faults {}
for {set index 0} {$index < 12 && [dict exists $banks $index]} {incr index} {
  set inst [dict get $banks $index]
  set want [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $want} {
    lappend orient_faults "bank$index [$inst getOrient]"
  }
  if {[[$inst getBBox] yMin] != [$core yMin]} {
    lappend south_faults "bank$index"
  }
}
check bank_orientation [expr {[llength $orient_faults] == 0}] "pairs MY, R0 west to east [lrange $orient_faults 0 3]"
check bank_south_edge [expr {[llength $south_faults] == 0}] "flush with the south core edge [lrange $south_faults 0 3]"

set gaps {}
for {set index 0} {$index < 11 && [dict exists $banks [expr {$index + 1}]]} {incr index} {
  lappend gaps [um [expr {[[[dict get $banks [expr {$index + 1}]] getBBox] xMin] - [[[dict get $banks $index] getBBox] xMax]}]]
}
set gap_faults {}
foreach gap $gaps index [lsearch -all $gaps *] {
  if {$index == 5} {
    set want {38.0 42.0}
  } elseif {$index % 2 == 0} {
    set want {19.0 21.0}
  } else {
    set want {0.0 0.1}
  }
  if {$gap < [lindex $want 0] || $gap > [lindex $want 1]} {
    lappend gap_faults [format "%d-%d %.3f" $index [expr {$index + 1}] $gap]
  }
}
check bank_spacing [expr {[llength $gap_faults] == 0 && [llength $gaps] == 11}] \
  "channels 20, backs abut, centre 40 um: [lmap gap $gaps {format %.2f $gap}] $gap_faults"

set flush_faults {}
foreach inst $north {
  if {[um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] > 2.16} {
    lappend flush_faults [$inst getName]
  }
}
check north_macros [expr {[llength $north] == 5 && [llength $flush_faults] == 0}] \
  "[llength $north] flush with the north core edge $flush_faults"

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set side_faults {}
foreach inst $north {
  set name [$inst getName]
  if {[string match u_count_loop.* $name] && [centre_x $inst] > $middle} {
    lappend side_faults $name
  }
  if {[string match u_sweep.* $name] && [centre_x $inst] < $middle} {
    lappend side_faults $name
  }
}
check north_sides [expr {[llength $side_faults] == 0}] "count loop west, sweep east $side_faults"

# ---------------------------------------------------------------- keep-outs

set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set row_faults 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlap [box [$row getBBox]] $keepout] > 0} {
      incr row_faults
    }
  }
}
set cell_faults 0
foreach box $std_boxes {
  foreach keepout $keepouts {
    if {[overlap $box $keepout] > 0} {
      incr cell_faults
    }
  }
}
check keepouts [expr {$row_faults == 0 && $cell_faults == 0}] \
  "$row_faults rows and $cell_faults cells inside a macro or its halo of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"

# ---------------------------------------------------------------- pins

set edges {
  north {core_clk line_* rovh_*}
  south {client_*}
  west  {ring_* core_rst_n test_clk test_mode scan_en scan_in* scan_out*}
}
set layers {north M5 south M5 west M4}
set bank5 [expr {[dict exists $banks 5] ? [[[dict get $banks 5] getBBox] xMax] : 0}]
set bank6 [expr {[dict exists $banks 6] ? [[[dict get $banks 6] getBBox] xMin] : 0}]
set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set want ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend pin_faults "$name unplaced"
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" :
                  [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
  if {$edge ne $want || $layer ne [dict get $layers $want]} {
    lappend pin_faults "$name $edge $layer"
  }
  if {$name eq "core_clk" && abs($x - ([$die xMin] + [$die xMax]) / 2) > 0.01 * [$die dx]} {
    lappend pin_faults "core_clk off the middle"
  }
  if {[string match client_* $name] && ($x < $bank5 || $x > $bank6)} {
    lappend pin_faults "$name outside the centre gap"
  }
  if {$edge eq "west" && $y < [$core yMin] + 84 * $dbu} {
    lappend pin_faults "$name beside the banks"
  }
}
check pin_sides [expr {[llength $pin_faults] == 0}] "$pin_count pins by edge and layer [lrange $pin_faults 0 3]"

# ---------------------------------------------------------------- scan chains

set scan_en [[$block findBTerm scan_en] getNet]
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDFH* $cell]} {
    dict set scan_flops $inst 0
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell] && ![in_synchronizer $inst]} {
    lappend plain_flops [$inst getName]
  }
}
check scan_replaced [expr {[llength $plain_flops] == 0}] \
  "[dict size $scan_flops] scan flops, [llength $plain_flops] other flops outside synchronizers [lrange $plain_flops 0 2]"

set se_faults 0
dict for {inst seen} $scan_flops {
  if {[source_of [[$inst findITerm SE] getNet]] ne [list port [$block findBTerm scan_en]]} {
    incr se_faults
  }
}
check scan_enable [expr {$se_faults == 0}] "$se_faults scan flops with SE off scan_en"

set chain_faults {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domain ""
  set length 0
  set end    ""
  while {1} {
    set next {}
    set gates {}
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $scan_flops $inst]} {
        lappend next $inst
      } elseif {[string match AND2* [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }
    if {[llength $next] == 0} {
      set end $gates
      break
    }
    if {[llength $next] > 1} {
      lappend chain_faults "chain $chain forks"
      break
    }
    set inst [lindex $next 0]
    if {[dict get $scan_flops $inst]} {
      lappend chain_faults "chain $chain loops"
      break
    }
    dict set scan_flops $inst 1
    incr length
    if {[in_synchronizer $inst]} {
      lappend chain_faults "chain $chain through [$inst getName]"
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set here [expr {[string match *core_clk_mux* $root] ? "core" : [string match *ring_clk_mux* $root] ? "ring" : $root}]
    if {$domain eq ""} {
      set domain $here
    } elseif {$here ne $domain} {
      lappend chain_faults "chain $chain crosses from $domain to $here"
    }
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  if {$domain ne [expr {$chain < 7 ? "core" : "ring"}]} {
    lappend chain_faults "chain $chain in domain '$domain'"
  }
  set gate_ok 0
  foreach gate $end {
    set port [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$port eq [list inst $gate] && [source_of [[$gate findITerm B] getNet]] eq [list port [$block findBTerm scan_en]]} {
      set gate_ok 1
    }
  }
  if {!$gate_ok} {
    lappend chain_faults "scan_out\[$chain\] not gated by scan_en from the chain end"
  }
}
set unchained 0
dict for {inst seen} $scan_flops {
  if {!$seen} {
    incr unchained
  }
}
check scan_chains [expr {[llength $chain_faults] == 0 && $unchained == 0}] \
  "lengths $lengths, $unchained scan flops off every chain [lrange $chain_faults 0 3]"

# ---------------------------------------------------------------- verdict

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
