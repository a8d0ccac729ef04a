# ============================================================================
# clock_tree.tcl : clock roots and macro clocks before the tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock wires go on the upper layers, where M5 is the typical one, and not
# at the platform's estimate for all layers.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- clock roots

# Each clock mux stands just inside its clock pin, so the port drives a short
# wire and the tree starts at the pin. FIRM keeps the tree builder from
# moving it to the middle of its sinks.
set roots {}
foreach {port mux} {core_clk u_core_clk_mux.u_mux ring_clk u_ring_clk_mux.u_mux} {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set inst [$block findInst $mux]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]

  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend roots $inst
}

# The SLVT multiplexer takes about 10 ps off the insertion delay.
set mux_master [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
foreach inst $roots {
  $inst swapMaster $mux_master
}

# Legal sites next to the pins, then held there
detailed_placement
foreach inst $roots {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- macro clocks

# The macro clock pins are taken off the net, so that the tree builder does
# not balance the registers against a separate macro tree. The clock offset
# step hangs them on an earlier tap of the register tree after the tree.
source $::env(BWA_FLOW)/clock_schedule.tcl

set ::bwa_macro_clocks {}
foreach inst [$block getInsts] {
  set entries {}
  foreach entry $clock_schedule {
    if {[lsearch -exact [lindex $entry 1] [[$inst getMaster] getName]] >= 0
        && [clock_schedule_member $entry [$inst getName]]} {
      lappend entries $entry
    }
  }
  if {![llength $entries]} {
    if {[[$inst getMaster] isBlock]} {
      utl::error FLW 918 "Macro [$inst getName] is in no clock schedule group"
    }
    continue
  }
  if {[llength $entries] > 1} {
    utl::error FLW 919 "Macro [$inst getName] is in [llength $entries] clock schedule groups"
  }
  lassign [lindex $entries 0] group masters pin_names offset
  foreach pin_name $pin_names {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      continue
    }
    lappend ::bwa_macro_clocks [list $group [$inst getName] $pin_name $offset [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 910 "[llength $::bwa_macro_clocks] macro clock pins taken off the tree"

# ---------------------------------------------------------------- trunk

source $::env(BWA_FLOW)/scripts/clock_trunk.tcl
