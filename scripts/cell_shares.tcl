# ============================================================================
# cell_shares.tcl : hold-buffer share, SLVT share and utilization
# ============================================================================

# Run as 'openroad -no_init -exit scripts/cell_shares.tcl' with ODB set.

proc stop {message} {
  puts "FAIL  cannot measure: $message"
  puts "CELL SHARES FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

set odb        [setting ODB ""]
set hold_limit [setting HOLD_LIMIT_PCT 10]
set slvt_limit [setting SLVT_LIMIT_PCT 25]

if {![file readable $odb]} {
  stop "no file $odb"
}
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- census

# LEF classes of fill, decap, taps, end caps and diodes. These cells carry
# no logic, so they count in no share.
set physical_classes {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH ENDCAP*}

set cells         0
set cell_area     0.0
set slvt_cells    0
set hold_cells    0
set hold_area     0.0
set macro_cells   0
set macro_area    0.0
set physical      0
set physical_area 0.0
set hold_masters  {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

  if {[string match BLOCK* $type]} {
    incr macro_cells
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set skip 0
  foreach class $physical_classes {
    if {[string match $class $type]} {
      set skip 1
    }
  }
  if {$skip} {
    incr physical
    set physical_area [expr {$physical_area + $area}]
    continue
  }
  if {![string match CORE* $type]} {
    stop "[$inst getName] is of class $type"
  }

  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
  # repair_timing names every buffer it inserts for hold 'hold<N>', the
  # ECO stage its delay buffers before the endpoints left 'hold_pad_<N>',
  # and the clock ECO stage its pads 'eco_clock_hold_<N>' and
  # 'eco_hold_pad_<N>'.
  if {[regexp {^(hold(_pad_)?|eco_clock_hold_|eco_hold_pad_)[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
}

if {!$cells} {
  stop "no standard cell in $odb"
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# ---------------------------------------------------------------- table

set failures 0
set rule [string repeat = 78]

proc row {item figure share limit verdict} {
  puts [format "%-28s %20s %9s %9s  %s" $item $figure $share $limit $verdict]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

set hold_share  [expr {100.0 * $hold_area / $cell_area}]
set slvt_share  [expr {100.0 * $slvt_cells / $cells}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts $rule
puts "Cell shares"
puts "Database $odb"
puts $rule
puts [format "%-28s %20s %9s %9s  %s" Item Figure Share Limit Result]
row "standard cells" [format "%d, %.1f um2" $cells $cell_area] "" "" ""
row "macros" [format "%d, %.1f um2" $macro_cells $macro_area] "" "" ""
row "physical-only, not counted" [format "%d, %.1f um2" $physical $physical_area] "" "" ""
row "core" [format "%.1f um2" $core_area] "" "" ""
row "hold buffers, area" [format "%d, %.1f um2" $hold_cells $hold_area] \
  [format %.2f%% $hold_share] "$hold_limit%" [expr {$hold_share <= $hold_limit ? "PASS" : "FAIL"}]
row "SLVT cells, count" $slvt_cells \
  [format %.2f%% $slvt_share] "$slvt_limit%" [expr {$slvt_share <= $slvt_limit ? "PASS" : "FAIL"}]
row "utilization with macros" "" [format %.2f%% $utilization] "" report
puts $rule
if {![dict size $hold_masters]} {
  puts "no hold buffer"
}
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] {
  puts [format "hold buffer master %-24s %6d" $master $count]
}
puts $rule
if {$failures} {
  puts "CELL SHARES FAIL ($failures failing)"
  exit 1
}
puts "CELL SHARES PASS"
exit 0
