# ============================================================================
# pins.tcl : block pins by edge, on M5 north and south, M4 west
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Ports matching each pattern in turn, buses in bit order.
proc ports {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set index -1
        regexp {\[(\d+)\]$} $name -> index
        lappend found [list $index $name]
      }
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# One pin every pitch along an edge, from start, on the layer's track grid.
proc place_run {names edge start pitch} {
  set block [ord::get_db_block]
  set die_height [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
  set track 0.048
  set offset 0.012
  set position $start
  foreach name $names {
    set snapped [expr {$offset + $track * round(($position - $offset) / $track)}]
    # The location is the pin's centre, so it stands half a pin inside the
    # edge to keep the whole shape within the die.
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $snapped [expr {$die_height - 0.120}]] -pin_size {0.024 0.240} }
      south { place_pin -pin_name $name -layer M5 -location [list $snapped 0.120] -pin_size {0.024 0.240} }
      west  { place_pin -pin_name $name -layer M4 -location [list 0.120 $snapped] -pin_size {0.240 0.024} }
    }
    set position [expr {$position + $pitch}]
  }
}

# ---------------------------------------------------------------- north

set middle [expr {$die_width / 2}]
place_run [ports core_clk] north $middle 0

# The line port splits around the clock pin, half a word each way.
set line      [ports line_valid line_start {line_data\[*}]
set line_west [lrange $line 0 65]
set line_east [concat [lrange $line 66 end] [ports line_ready]]

set pitch 1.44
place_run [lreverse $line_west] north [expr {$middle - 2.88}] -$pitch
place_run $line_east north [expr {$middle + 2.88}] $pitch

set rovh [ports rovh_ready rovh_valid {rovh_data\[*}]
place_run $rovh north [expr {$middle + 2.88 + [llength $line_east] * $pitch + 9.6}] 0.96

# ---------------------------------------------------------------- south

# The client pins span the gap between the third and fourth bank pairs.
set client [ports client_valid {client_service\[*} {client_data\[*}]
set pitch 0.288
place_run $client south [expr {$middle - ([llength $client] - 1) * $pitch / 2}] $pitch

# ---------------------------------------------------------------- west

set west [ports ring_clk ring_rst_n {ring_in\[*} {ring_out\[*} core_rst_n \
  test_clk test_mode scan_en {scan_in\[*} {scan_out\[*}]
place_run $west west [expr {$die_height - 4.32}] -1.44
