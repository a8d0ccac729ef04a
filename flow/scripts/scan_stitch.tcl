# ============================================================================
# scan_stitch.tcl : eight scan chains stitched in placement order
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock root of a net: the instance reached through buffers, inverters and
# clock gates, or the port name.
proc clock_root {net} {
  while {$net ne "NULL"} {
    set inst [driver_of $net]
    if {$inst eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
    }
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|CLKBUF)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# Net a port reaches inside the block, past a port buffer if there is one.
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- flops by domain

set core_flops {}
set ring_flops {}
set scan_en ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {$scan_en eq ""} {
    set scan_en [[$inst findITerm SE] getNet]
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [centre $inst] x y
  if {[string match *core_clk_mux* $root]} {
    lappend core_flops [list $inst $x $y]
  } elseif {[string match *ring_clk_mux* $root]} {
    lappend ring_flops [list $inst $x $y]
  } else {
    utl::error FLW 910 "Scan flop [$inst getName] is clocked from '$root', outside both domains."
  }
}

# ---------------------------------------------------------------- order

# A chain runs east along the upper half of its band and back west along the
# lower half, so both ends lie at the west edge beside the scan pins.
proc band_order {flops} {
  set flops [lsort -integer -decreasing -index 2 $flops]
  set half  [expr {[llength $flops] / 2}]
  set upper [lsort -integer -increasing -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set lower [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
  return [lmap entry [concat $upper $lower] {lindex $entry 0}]
}

set chains {}
set core_flops [lsort -integer -decreasing -index 2 $core_flops]
set core_chains 7
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$count * $chain / $core_chains}]
  set last  [expr {$count * ($chain + 1) / $core_chains - 1}]
  lappend chains [band_order [lrange $core_flops $first $last]]
}
lappend chains [band_order $ring_flops]

# ---------------------------------------------------------------- stitch

set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set net [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
  }

  # The RTL ties scan_out low. The tie and the buffers that serve only this
  # pin are removed, and the chain's end drives the pin gated by scan_en.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set out   [$bterm getNet]
  set dead  {}
  set wires {}
  set driven $out
  while {1} {
    set driver [driver_of $driven]
    if {$driver eq ""} {
      break
    }
    set cell [[$driver getMaster] getName]
    lappend dead $driver
    if {[string match TIELO* $cell]} {
      break
    }
    if {![string match BUF* $cell]} {
      utl::error FLW 911 "scan_out\[$chain\] is driven by $cell, not a tie."
    }
    set driven [[$driver findITerm A] getNet]
    if {[llength [$driven getITerms]] != 2} {
      break
    }
    lappend wires $driven
  }
  foreach inst $dead {
    odb::dbInst_destroy $inst
  }
  foreach wire $wires {
    if {[llength [$wire getITerms]] == 0} {
      odb::dbNet_destroy $wire
    }
  }

  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_en
  [$gate findITerm Y] connect $out
  set pin_y [[$bterm getBBox] yMin]
  $gate setLocation [expr {[$core xMin] + 2 * $dbu}] [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $dbu)}]
  $gate setPlacementStatus PLACED

  utl::info FLW 912 "Scan chain $chain: [llength $flops] flops"
}

# The new gates join the supply nets.
global_connect
