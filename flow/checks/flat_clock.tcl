# ==============================================================================
# flat_clock.tcl
# Clock arrival at the registers of both levels
# ==============================================================================

# Sourced by flat_timing.tcl, on the design and corner that it has read.

set port_window 30.0

# ---- Arrival at every register -----------------------------------------------

# Every register in both netlists (SDFH flops and the SRAMs) is clocked on
# the rising edge, so the rising arrival is the active one.
set arrival_file $reports/clock_arrival.txt
set handle [open $arrival_file w]
puts $handle [format "%-70s %9s %9s" "clock pin" "early ps" "late ps"]
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name  [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    incr unclocked
    continue
  }
  set arrival($name) [list $early $late]
  set register([file dirname $name]) $name
  puts $handle [format "%-70s %9.1f %9.1f" $name $early $late]
}
close $handle
puts "clock arrival at [array size arrival] register clock pins in $arrival_file"
if {$unclocked > 0} {
  stop "$unclocked register clock pins have no clock arrival"
}

# Count, least early, mean early and late, most late arrival of some pins
proc arrival_summary {pins} {
  set early_sum 0.0
  set late_sum  0.0
  set least ""
  set most  ""
  foreach pin $pins {
    lassign $::arrival($pin) early late
    set early_sum [expr {$early_sum + $early}]
    set late_sum  [expr {$late_sum + $late}]
    if {$least eq "" || $early < $least} { set least $early }
    if {$most eq "" || $late > $most} { set most $late }
  }
  set count [llength $pins]
  if {!$count} {
    return {0 0 0 0 0}
  }
  return [list $count $least [expr {$early_sum / $count}] [expr {$late_sum / $count}] $most]
}

proc print_summary {name pins} {
  lassign [arrival_summary $pins] count least early late most
  puts [format "      %-11s clock %-18s %6d registers  early %7.1f / %7.1f  late %7.1f / %7.1f ps (least, mean / mean, most)" \
    $::label $name $count $least $early $late $most]
}

# ---- Arrival by level --------------------------------------------------------

set level_pins(top) {}
foreach lane $lanes {
  set level_pins($lane) {}
}
foreach name [array names arrival] {
  set level [lindex [split $name /] 0]
  if {[info exists level_pins($level)]} {
    lappend level_pins($level) $name
  } else {
    lappend level_pins(top) $name
  }
}
print_summary top $level_pins(top)
foreach lane $lanes {
  print_summary $lane $level_pins($lane)
}

# The budgets' reference against the mean of the top's registers, which
# flat_timing.tcl measures with the lanes' clocks cut.
if {$reference ne "" && [info exists arrival($reference)]} {
  lassign $arrival($reference) early late
  lassign [arrival_summary $level_pins(top)] count least top_early top_late
  puts [format "      %-11s clock budget reference %s early %.1f late %.1f ps, top registers' mean early %.1f late %.1f ps" \
    $label $reference $early $late $top_early $top_late]
}

# ---- Port registers ----------------------------------------------------------

# Registers that a port reaches through logic alone, on arcs that the mode
# leaves enabled. Scan, reset and clock ports are left out, because they
# reach every register.
proc port_registers {inputs outputs prefix} {
  set found {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
      set inst [file dirname [get_full_name $pin]]
      if {[info exists ::register($inst)]} {
        lappend found $::register($inst)
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
      set name [get_full_name $pin]
      if {[info exists ::arrival($name)]} {
        lappend found $name
      }
    }
  }
  set inside {}
  foreach name [lsort -unique $found] {
    if {$prefix eq "" ? [lindex [split $name /] 0] ni $::lanes : [string match $prefix/* $name]} {
      lappend inside $name
    }
  }
  return $inside
}

# PASS or FAIL of a group of port registers against its own mean arrival,
# early and late apart
proc judge_ports {name pins} {
  lassign [arrival_summary $pins] count least early_mean late_mean most
  if {!$count} {
    incr ::failures
    puts [format "FAIL  %-11s clock %-18s no port registers found" $::label $name]
    return
  }
  set outliers {}
  set low  0.0
  set high 0.0
  foreach pin $pins {
    lassign $::arrival($pin) early late
    set low  [expr {min($low, $early - $early_mean, $late - $late_mean)}]
    set high [expr {max($high, $early - $early_mean, $late - $late_mean)}]
    set off  [expr {max(abs($early - $early_mean), abs($late - $late_mean))}]
    if {$off > $::port_window} {
      lappend outliers [list $off $pin $early $late]
      if {$late - $late_mean > $::port_window} {
        lappend ::late_outliers $pin
      }
    }
  }
  set verdict [expr {[llength $outliers] ? "FAIL" : "PASS"}]
  puts [format "%s  %-11s clock %-18s %6d registers  insertion early %7.1f late %7.1f ps  spread %+6.1f / %+6.1f ps" \
    $verdict $::label $name $count $early_mean $late_mean $low $high]
  set shown 0
  foreach outlier [lsort -real -decreasing -index 0 $outliers] {
    lassign $outlier off pin early late
    puts [format "FAIL  %-11s clock %-18s %s early %.1f late %.1f ps, %.1f ps from the mean" \
      $::label $name $pin $early $late $off]
    if {[incr shown] == 10} break
  }
  if {[llength $outliers] > $shown} {
    puts [format "FAIL  %-11s clock %-18s %d more registers over %.0f ps from the mean" \
      $::label $name [expr {[llength $outliers] - $shown}] $::port_window]
  }
  if {[llength $outliers]} {
    incr ::failures
  }
}

set top_ports [get_ports {s_axis_* m_axis_status_* east_*}]
set top_port_pins [port_registers \
  [get_ports -quiet $top_ports -filter "direction == input"] \
  [get_ports -quiet $top_ports -filter "direction == output"] ""]
# The stream input and skid registers take their clock 40 ps ahead of the
# tree by plan (the top's sign-off lists them as a clock offset, u_input.*),
# so they are judged against their own mean and the offset is reported; the
# other port registers are judged against theirs.
set offset_pins {}
set other_pins {}
foreach pin $top_port_pins {
  if {[string match u_input.* $pin]} {
    lappend offset_pins $pin
  } else {
    lappend other_pins $pin
  }
}
set late_outliers {}
judge_ports "top ports" $other_pins

# Port registers of the top clocked too late: the nearest delay cell of the
# tree's balance (clock_delay*) above each, within six cells, is listed for
# a swap from the L to the SL threshold voltage, which keeps its footprint
# and pins, so that the routed top needs no new wires (make flat-hold-top).
# Run 028: 18 east registers of lane 2 0.7 ps over the window at SS, behind
# two BUFx2 delay cells of about 28 ps.
proc clock_delay_above {pin} {
  for {set level 0} {$level < 6} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match clock_delay* [get_full_name $cell]]} {
      return $cell
    }
    set pin [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      return ""
    }
  }
  return ""
}
set swaps [dict create]
foreach name $late_outliers {
  set cell [clock_delay_above [get_pins $name]]
  if {$cell eq ""} {
    puts "      $label clock top ports: no delay cell of the tree above $name"
    continue
  }
  set master [get_property $cell ref_name]
  if {[regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL faster]} {
    dict set swaps [get_full_name $cell] $faster
  }
}
set handle [open $reports/clock_swaps.txt w]
dict for {cell master} $swaps {
  puts $handle [list swap $cell $master]
}
close $handle
puts [format "      %-11s clock %-18s %d delay cells listed for a faster threshold voltage" \
  $label "top ports" [dict size $swaps]]
judge_ports "top input offset" $offset_pins
lassign [arrival_summary $other_pins] count least early late
lassign [arrival_summary $offset_pins] offset_count offset_least offset_early offset_late
puts [format "      %-11s clock %-18s input registers minus the other port registers %+6.1f / %+6.1f ps (early / late)" \
  $label "top input offset" [expr {$offset_early - $early}] [expr {$offset_late - $late}]]

foreach lane $lanes {
  set inputs  [get_pins $lane/lnk_* -filter "direction == input"]
  set outputs [get_pins [lmap port {lnk_* lane_status* row_*} {string cat $lane/ $port}] -filter "direction == output"]
  set lane_port_pins [port_registers $inputs $outputs $lane]
  judge_ports "$lane ports" $lane_port_pins

  # The top's registers on the other side of the same ports
  set facing [port_registers $outputs $inputs ""]
  lassign [arrival_summary $facing] count least early late
  lassign [arrival_summary $lane_port_pins] lane_count lane_least lane_early lane_late
  puts [format "      %-11s clock %-18s %6d top registers  insertion early %7.1f late %7.1f ps  lane minus top %+6.1f / %+6.1f ps" \
    $label "$lane facing" $count $early $late [expr {$lane_early - $early}] [expr {$lane_late - $late}]]
}
