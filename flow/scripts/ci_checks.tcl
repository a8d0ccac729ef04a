# ============================================================================
# ci_checks.tcl : constraints, macros and supplies after global placement
# ============================================================================

# Usage: CI_MODE=func|shift, run through the ORFS 'run' target so that the
# flow's variables are set.
set mode $::env(CI_MODE)
set sdc  $::env(BWA_FLOW)/sdc/cashmere_bwa_$mode.sdc
set odb  $::env(RESULTS_DIR)/3_3_place_gp.odb
set failures 0

proc verdict {name ok detail} {
  puts [format "%-5s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

foreach file [list $odb $sdc] {
  if {![file exists $file]} {
    puts "FAIL  input                    $file is missing"
    exit 1
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
set block [ord::get_db_block]

# ---------------------------------------------------------------- constraints

# The constraints are judged as sign-off reads them, with scan_en held.
unset -nocomplain ::env(BWA_IN_FLOW)
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-0[345][0-9][0-9]\].*$} $messages]
verdict "sdc_objects $mode" [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] warnings while reading [file tail $sdc] [lrange $unmatched 0 2]"

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listed [regexp -all -inline -line {^  \S+$} [sta::redirect_string_end]]

# An endpoint that check_setup lists is still timed when a path delay reaches
# it (the reset inputs). In func the chain heads' SI pins are left out on
# purpose, because scan_in is false there and timed in shift. In shift the
# timer stops the clock at every clock gate whose SE is held at 1, so the
# registers behind the gates are left to sign-off, which times them. An
# untimed path is judged by its worst startpoint, or by the register that
# drives it when the stopped clock leaves no path at all.

# A register is behind a clock gate when an ICG drives its clock.
proc gated {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    return 0
  }
  set clock [$inst findITerm CLK]
  set net [expr {$clock eq "NULL" ? "NULL" : [$clock getNet]}]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} $cell]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Register or port that drives an endpoint through buffers and inverters, by
# name.
proc driving_register {name} {
  set block [ord::get_db_block]
  if {[regexp {^(.*)/([^/]+)$} $name -> inst pin]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  } else {
    set bterm [$block findBTerm $name]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [string map {\\[ [ \\] ]} [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set unconstrained {}
set excused 0
foreach name $listed {
  set name [string trim $name]
  set pin [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
  sta::redirect_string_begin
  report_checks -to $pin -path_delay max -format end
  set timed [expr {![string match "*No paths found*" [sta::redirect_string_end]]}]
  sta::redirect_string_begin
  report_checks -to $pin -path_delay max -unconstrained
  set start ""
  regexp -line {^Startpoint: (\S+)} [sta::redirect_string_end] -> start
  set start [regsub {/[A-Z]+$} $start {}]
  set end   [regsub {/[A-Z]+$} $name {}]
  if {$timed
      || ($mode eq "func" && [string match */SI $name] && [string match scan_in* [driving_register $name]])
      || ($mode eq "shift" && ([gated $end] || [gated $start] || [gated [driving_register $name]]))} {
    incr excused
  } else {
    lappend unconstrained $name
  }
}
verdict "unconstrained $mode" [expr {[llength $unconstrained] == 0}] \
  "[llength $unconstrained] unconstrained endpoints, [llength $listed] listed and $excused of them excused [lrange $unconstrained 0 4]"

# check_setup counts both clocks of a mux at every register although the
# case analysis passes one, and the resets carry only a maximum delay. Such
# findings are printed and left to sign-off.
foreach line [regexp -all -inline -line {^Warning: .*$} $report] {
  if {![string match *unconstrained* $line]} {
    puts "note  $line"
  }
}

# ---------------------------------------------------------------- macros

set core [$block getCoreArea]
set illegal {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] leaves the core"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set dx [expr {min([$box xMax], [[$other getBBox] xMax]) - max([$box xMin], [[$other getBBox] xMin])}]
    set dy [expr {min([$box yMax], [[$other getBBox] yMax]) - max([$box yMin], [[$other getBBox] yMin])}]
    if {$dx > 0 && $dy > 0} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macros [expr {$macros > 0 && [llength $illegal] == 0}] "$macros macros fixed inside the core [lrange $illegal 0 2]"

# ---------------------------------------------------------------- supplies

# The flow connects supplies of cells added after the grid only at its final
# report, so the rules are applied here first. A pin they miss stays open.
global_connect

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $floating] == 0}] "[llength $floating] supply pins on no net [lrange $floating 0 2]"

foreach net {VDD VSS} {
  utl::teeStringBegin
  set status [catch {check_power_grid -net $net -floorplanning} result]
  set messages [utl::teeStringEnd]
  set unconnected [regexp -all -line {^\[WARNING PSM-00(38|39|40|69)\]} $messages]
  verdict "grid $net" [expr {$status == 0 && $result && $unconnected == 0}] \
    "check_power_grid [expr {$status ? $result : "returned $result"}], $unconnected unconnected findings"
}

puts "ci_checks $mode: $failures failed"
exit [expr {$failures ? 1 : 0}]
