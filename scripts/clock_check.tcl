# ============================================================================
# clock_check.tcl : clock insertion, skew and schedule at one corner
# ============================================================================

# Run as 'openroad -no_init -exit scripts/clock_check.tcl' with ODB and
# CORNER (ss or ff) in the environment. Times are in ps. Early and late are
# the derated min and max arrivals of the rising clock edge, and the skew and
# offset limits hold on both.

proc stop {message} {
  puts "FAIL  cannot measure: $message"
  puts "CLOCK CHECK FAIL"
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

# ---------------------------------------------------------------- inputs

set root        [setting BWA_ROOT [file dirname [file dirname [file normalize [info script]]]]]
set odb         [setting ODB ""]
set corner      [setting CORNER ""]
set mode        [setting MODE func]
set flow_home   [setting FLOW_HOME /opt/orfs/flow]
set work        [file normalize [setting METRICS_DIR $root/build/metrics]]
set sdc         $root/flow/sdc/cashmere_bwa_$mode.sdc
set schedule    $root/flow/clock_schedule.tcl

# Corner Liberty and extraction rules as the flow's own configuration
# resolves them, with the macros' typical view at both corners.
set lists [dict create ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]
if {![dict exists $lists $corner]} {
  stop "corner $corner is neither ss nor ff"
}
set names [list [dict get $lists $corner] ADDITIONAL_LIBS RCX_RULES PLATFORM_DIR]
if {[catch {
  exec env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -s -C $flow_home \
    DESIGN_CONFIG=$root/flow/config.mk {*}[lmap name $names {string cat print- $name}]
} printed]} {
  stop "flow configuration unreadable: $printed"
}
set platform_values {}
foreach line [split $printed \n] {
  if {[regexp {^(\w+): (.*)$} $line -> name value]} {
    dict set platform_values $name $value
  }
}
foreach name $names {
  if {![dict exists $platform_values $name] || [dict get $platform_values $name] eq ""} {
    stop "flow configuration gives no $name"
  }
}
set libraries [setting LIB_FILES [concat [dict get $platform_values [lindex $names 0]] [dict get $platform_values ADDITIONAL_LIBS]]]
set rules     [setting RCX_RULES [dict get $platform_values RCX_RULES]]
set platform  [dict get $platform_values PLATFORM_DIR]

foreach file [list $odb $sdc $schedule {*}$libraries] {
  if {![file readable $file]} {
    stop "no file $file"
  }
}

source $schedule
set insertion_limit [setting INSERTION_LIMIT_PS 350]
set skew_limit      [setting SKEW_LIMIT_PS 80]
set tolerance       [setting OFFSET_TOLERANCE_PS $clock_schedule_tolerance]

# ---------------------------------------------------------------- one corner

# A single corner, so that every arrival below belongs to it.
suppress_message STA 1212
suppress_message STA 1010
foreach library $libraries {
  read_liberty $library
}
read_db $odb

# ---------------------------------------------------------------- constraints

# Read as sign-off reads them: scan_en held and the tree propagated.
set ::clock_tree_built 1
unset -nocomplain ::env(BWA_IN_FLOW)
read_sdc $sdc

# ---------------------------------------------------------------- parasitics

# Detailed routes are extracted, global routes and placement estimated.
set routing placement
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set routing detailed
    break
  }
  if {[llength [$net getGuides]]} {
    set routing global
  }
}

# OpenRCX leaves a capacitance table in the working directory.
file mkdir $work
cd $work
if {$routing eq "detailed"} {
  if {![file readable $rules]} {
    stop "no extraction rules $rules"
  }
  set spef $work/clock_check_$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  file delete $spef [[ord::get_db_block] getName].totCap
  set parasitics "extracted by OpenRCX with [file tail $rules]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics [expr {$routing eq "global" ? "-global_routing" : "-placement"}]
  set parasitics "estimated from $routing (no detailed routes)"
}

# Timing is brought up to date before any pin property is read, because
# OpenROAD 26Q2 crashes on an arrival query straight after extraction.
report_worst_slack -max

# ---------------------------------------------------------------- sinks

# Latch-based clock gates are part of the tree and are not counted as sinks.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Rising arrival, side max (late) or min (early); empty when unclocked.
proc arrival {pin side} {
  set time [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $time] || abs($time) > 1e9} {
    return ""
  }
  return $time
}

# {pin {early late}} for every pin with a rising arrival. A clock gate whose
# test enable is held at 1 loses its rising arc in OpenSTA, so the pins it
# feeds are listed apart and fail the check rather than vanish from it.
proc arrivals {pins missing_name} {
  upvar $missing_name missing
  set missing {}
  set found {}
  foreach pin $pins {
    set early [arrival $pin min]
    set late  [arrival $pin max]
    if {$early eq "" || $late eq ""} {
      lappend missing [get_full_name $pin]
    } else {
      dict set found [get_full_name $pin] [list $early $late]
    }
  }
  return $found
}

proc side_index {side} {
  return [expr {$side eq "early" ? 0 : 1}]
}

proc side_values {times side} {
  set index [side_index $side]
  set values {}
  dict for {pin pair} $times {
    lappend values [lindex $pair $index]
  }
  return $values
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc extreme_pin {times side order} {
  set index [side_index $side]
  set best ""
  dict for {pin pair} $times {
    set value [lindex $pair $index]
    if {$best eq "" || ($order eq "max" ? $value > $best : $value < $best)} {
      set best $value
      set name $pin
    }
  }
  return [list $name $best]
}

# Every clock pin of a scheduled master belongs to exactly one group.
set scheduled {}
set scheduled_names {}
set masters_seen {}
set clock_pin_names {}
foreach entry $clock_schedule {
  lassign $entry group masters pin_names offset instances
  set pins {}
  foreach master $masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      if {![clock_schedule_member $entry [get_full_name $cell]]} {
        continue
      }
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] in $pin_names} {
          if {[dict exists $scheduled_names [get_full_name $pin]]} {
            stop "[get_full_name $pin] is in groups [dict get $scheduled_names [get_full_name $pin]] and $group"
          }
          dict set scheduled_names [get_full_name $pin] $group
          lappend pins $pin
        }
      }
    }
    lappend masters_seen $master
  }
  lappend clock_pin_names {*}$pin_names
  if {![llength $pins]} {
    stop "group $group matches no pin"
  }
  if {![dict exists $offset $corner]} {
    stop "group $group has no offset at corner $corner"
  }
  dict set scheduled $group [list [dict get $offset $corner] $pins]
}
foreach master [lsort -unique $masters_seen] {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in $clock_pin_names && ![dict exists $scheduled_names [get_full_name $pin]]} {
        stop "clock pin [get_full_name $pin] is in no schedule group"
      }
    }
  }
}

# ---------------------------------------------------------------- table

set failures 0
set notes {}
set pin_offsets {}
set rule [string repeat = 78]

proc row {item sinks early late limit verdict} {
  puts [format "%-34s %6s %9s %9s %11s  %s" $item $sinks $early $late $limit $verdict]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

proc ps {value} {
  return [format %.1f $value]
}

puts $rule
puts "Clock check, mode $mode, corner $corner"
puts "Database   $odb"
puts "Liberty    [llength $libraries] files, [lindex $names 0] and ADDITIONAL_LIBS"
puts "Parasitics $parasitics"
puts $rule
puts [format "%-34s %6s %9s %9s %11s  %s" Item Sinks Early Late Limit Result]

# core_clk and ring_clk are timed in func, test_clk alone in shift.
set clocks [expr {$mode eq "shift" ? {test_clk} : {core_clk ring_clk}}]

foreach clock $clocks {
  set checked [expr {$clock eq "core_clk"}]
  set sinks [clock_sinks $clock]
  if {![llength $sinks]} {
    stop "$clock reaches no register"
  }
  set all [arrivals $sinks missing]
  if {[llength $missing]} {
    row "$clock sinks, no rising edge" [llength $missing] "" "" 0 FAIL
    lappend notes "$clock no rising edge at [lindex $missing 0] and [expr {[llength $missing] - 1}] more"
  }
  set plain [dict filter $all script {pin pair} {expr {![dict exists $scheduled_names $pin]}}]
  if {![dict size $plain]} {
    stop "$clock reaches no register without an offset"
  }

  # Scheduled offsets against the mean of the registers without one
  set offset_rows {}
  if {$checked} {
    lappend notes [format "%s mean arrival without offset %.1f early, %.1f late" $clock \
      [mean [side_values $plain early]] [mean [side_values $plain late]]]
    dict for {group data} $scheduled {
      lassign $data offset pins
      set times [arrivals $pins missing]
      if {[llength $missing]} {
        row "$clock $group, no rising edge" [llength $missing] "" "" 0 FAIL
        lappend notes "$group no rising edge at [lindex $missing 0]"
      }
      if {![dict size $times]} {
        stop "no $group pin has a rising arrival"
      }
      set all [dict merge $all $times]
      set furthest {}
      foreach side {early late} {
        set reference [mean [side_values $plain $side]]
        set index [side_index $side]
        set worst ""
        dict for {pin pair} $times {
          set measured [expr {[lindex $pair $index] - $reference}]
          if {$worst eq "" || abs($measured - $offset) > abs($worst - $offset)} {
            set worst $measured
            set worst_pin $pin
          }
        }
        dict set furthest $side $worst
        lappend notes "$group $side offset furthest from $offset at $worst_pin"
      }
      # Every pin's offsets, for the record
      set early_reference [mean [side_values $plain early]]
      set late_reference  [mean [side_values $plain late]]
      dict for {pin pair} $times {
        lappend ::pin_offsets [format "%-14s %-48s %8.1f %8.1f" $group $pin \
          [expr {[lindex $pair 0] - $early_reference}] [expr {[lindex $pair 1] - $late_reference}]]
      }
      set deviation [tcl::mathfunc::max {*}[lmap value [dict values $furthest] {expr {abs($value - $offset)}}]]
      set verdict [expr {$deviation <= $tolerance ? "PASS" : "FAIL"}]
      set limit "[expr {$offset - $tolerance}]..[expr {$offset + $tolerance}]"
      lappend offset_rows [list "$clock $group offset" [dict size $times] \
        [ps [dict get $furthest early]] [ps [dict get $furthest late]] $limit $verdict]
    }
  }

  # Insertion delay to every sink, scheduled pins included
  set early [tcl::mathfunc::max {*}[side_values $all early]]
  set late  [tcl::mathfunc::max {*}[side_values $all late]]
  set limit   [expr {$checked ? [ps $insertion_limit] : "-"}]
  set verdict [expr {!$checked ? "report" : $late <= $insertion_limit ? "PASS" : "FAIL"}]
  row "$clock insertion" [dict size $all] [ps $early] [ps $late] $limit $verdict
  lappend notes "$clock latest sink   [lindex [extreme_pin $all late max] 0]"

  # Skew among registers without an offset
  set skew {}
  foreach side {early late} {
    set values [side_values $plain $side]
    dict set skew $side [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  set worst [tcl::mathfunc::max {*}[dict values $skew]]
  set limit   [expr {$checked ? [ps $skew_limit] : "-"}]
  set verdict [expr {!$checked ? "report" : $worst <= $skew_limit ? "PASS" : "FAIL"}]
  row "$clock skew, no offset" [dict size $plain] [ps [dict get $skew early]] [ps [dict get $skew late]] $limit $verdict
  lappend notes "$clock earliest sink [lindex [extreme_pin $plain late min] 0]"

  foreach offset_row $offset_rows {
    row {*}$offset_row
  }
}

puts $rule
foreach note $notes {
  puts $note
}
puts $rule
puts "Offset of each scheduled pin, early and late, in ps"
foreach line [lsort -real -index 3 $::pin_offsets] {
  puts $line
}

# ---------------------------------------------------------------- macro paths

# The worst paths into and out of each group's macros, which give the
# schedule its reasons. Printed for the record only.
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return [list "-" "none"]
  }
  set path [lindex $paths 0]
  return [list [ps [get_property $path slack]] \
    "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"]
}

if {$mode eq "func"} {
  puts "Worst macro paths by group, slack in ps"
  puts [format "%-14s %-22s %8s  %s" Group Path Slack "Start and end"]
  dict for {group data} $scheduled {
    set cells [lsort -unique [lmap pin [lindex $data 1] {get_cells -of_objects $pin}]]
    set clock_names [lsort -unique [lmap pin [lindex $data 1] {get_property $pin lib_pin_name}]]
    set inputs {}
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni $clock_names} {
        lappend inputs $pin
      }
    }
    foreach {label check arguments} [list \
        "register to macro" setup [list -path_delay max -to $inputs] \
        "register to macro" hold  [list -path_delay min -to $inputs] \
        "macro to register" setup [list -path_delay max -from $cells] \
        "macro to register" hold  [list -path_delay min -from $cells]] {
      lassign [worst_slack {*}$arguments] slack ends
      puts [format "%-14s %-22s %8s  %s" $group "$label $check" $slack $ends]
    }
  }
  puts $rule
}

# ---------------------------------------------------------------- stages

# The core_clk path to the latest sink, stage by stage back to the port: for
# each cell its input and output arrival, so that the insertion delay splits
# into cell delays and the wires between them. Printed for the record only.
proc clock_stages {pin} {
  set chain [list $pin]
  set current $pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    lappend chain $driver
    # The clock input is the latest input that still arrives before the
    # output: a multiplexer's select arrives later than its output, on a
    # path of its own.
    set output_time [arrival $driver max]
    set input ""
    foreach candidate [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      set time [arrival $candidate max]
      if {$time ne "" && $output_time ne "" && $time < $output_time
          && ($input eq "" || $time > $input_time)} {
        set input $candidate
        set input_time $time
      }
    }
    if {$input eq ""} {
      break
    }
    lappend chain $input
    set current $input
  }
  return [lreverse $chain]
}

set latest [lindex [extreme_pin [arrivals [clock_sinks core_clk] missing] late max] 0]
puts $rule
puts "core_clk stages to the latest sink, late arrivals in ps"
puts [format "%-44s %-26s %8s %8s %8s" Cell Master "In" "Out" "Wire in"]
set previous ""
foreach {input output} [clock_stages [get_pins $latest]] {
  set cell [get_cells -of_objects $input]
  set in_time [arrival $input max]
  set wire [expr {$previous eq "" ? "-" : [ps [expr {$in_time - $previous}]]}]
  if {$output eq ""} {
    puts [format "%-44s %-26s %8s %8s %8s" [get_full_name $cell] [get_property $cell ref_name] [ps $in_time] "-" $wire]
    break
  }
  set previous [arrival $output max]
  puts [format "%-44s %-26s %8s %8s %8s" [get_full_name $cell] [get_property $cell ref_name] [ps $in_time] [ps $previous] $wire]
}
puts $rule
if {$failures} {
  puts "CLOCK CHECK FAIL ($failures failing)"
  exit 1
}
puts "CLOCK CHECK PASS"
exit 0
