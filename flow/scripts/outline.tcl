# ============================================================================
# outline.tcl : die and core of the 4:1 strip
# ============================================================================

# Standard-cell area of the netlist at RTL freeze, synthesized and with the
# scan flops swapped in (floorplan stage).
set cell_area    8686.3
set utilization  0.50
set aspect       4.0

# The margin is a common multiple of the row height and the M4 pitch, so
# macros flush with the core edge keep their pins on track.
set margin       2.16

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set dbu   [$block getDbUnitsPerMicron]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set core_area   [expr {($macro_area + $cell_area) / $utilization}]
set core_height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
set core_width  [expr {$site_width * round($aspect * $core_height / $site_width)}]

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA)  [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts "Macro area [format %.0f $macro_area] um2, core [format {%.3f x %.3f} $core_width $core_height] um"
