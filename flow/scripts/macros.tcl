# ============================================================================
# macros.tcl : bank row on the south edge, small macros on the north edge
# ============================================================================

set channel   20.0
set gap       40.0

# Macro origins sit on this pitch above the core edge, a multiple of both the
# row height and the M4 track pitch, so the pins land on tracks.
set y_pitch   2.16

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- banks

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [regexp {u_bank(\d+)(\.|$)} [$inst getName] -> index]} {
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 12} {
  utl::error FLW 901 "Expected twelve banks in u_buffer, found [llength $banks]."
}

lassign [macro_size [lindex $banks 0 1]] bank_width bank_height
set bank_step [expr {$site_width * ceil($bank_width / $site_width)}]
set face_step [expr {$site_width * ceil(($bank_width + $channel) / $site_width)}]
set row_width [expr {6 * ($face_step + $bank_step) + $gap}]
set x [expr {$core_lx + $site_width * round(($core_ux - $core_lx - $row_width) / 2 / $site_width)}]

# Pairs face each other across their pin channel (MY, R0) and stand back to
# back with the next pair.
foreach {west east} $banks {
  place_at [lindex $west 1] $x $core_ly MY
  set x [expr {$x + $face_step}]
  place_at [lindex $east 1] $x $core_ly R0
  set x [expr {$x + $bank_step}]
  if {[lindex $east 0] == 5} {
    set x [expr {$x + $site_width * ceil($gap / $site_width)}]
  }
}

# ---------------------------------------------------------------- north band

# Each small macro hangs from the north edge at a fraction of the core width.
# The two register files of a unit stand back to back with their pins facing
# out (R0, MY), so no strap-less channel is left between them.
set north {
  u_count_loop  fakeregfile_128x64  0.14
  u_adjust      fakeram_256x64      0.73
  u_sweep       fakeregfile_128x64  0.84
}

foreach {unit master fraction} $north {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$unit.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  set x [expr {$core_lx + $site_width * round(($core_ux - $core_lx) * $fraction / $site_width)}]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found] orient {R0 MY} {
    if {$inst eq ""} {
      break
    }
    lassign [macro_size $inst] width height
    set y [expr {$core_ly + $y_pitch * floor(($core_uy - $height - $core_ly) / $y_pitch)}]
    place_at $inst $x $y $orient
    set x [expr {$x + $site_width * ceil($width / $site_width)}]
  }
}

# ---------------------------------------------------------------- check

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    utl::error FLW 902 "Macro [$inst getName] has no place in the floorplan."
  }
}
