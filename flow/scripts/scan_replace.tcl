# ============================================================================
# scan_replace.tcl : plain flops to SDFH scan flops, synchronizers kept
# ============================================================================

# scan_replace crashes on this platform and swapMaster refuses masters with
# other pins, so each flop is rebuilt under its own name on the same nets.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# A synchronizer flop is named sync_stage, or takes its D from one through
# buffers and inverters. Synthesis names the last stage of bwa_sync after its
# output port.
proc in_synchronizer {inst} {
  if {[string match *sync_stage* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [expr {$driver ne "" && [string match *sync_stage* [$driver getName]]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  if {[in_synchronizer $inst]} {
    incr kept
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}

puts "Scan flops: $swapped swapped, $kept synchronizer flops kept"
