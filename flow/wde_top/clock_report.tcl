# ==============================================================================
# clock_report.tcl
# Lane clock arrival, port register insertion and slack, one corner
# ==============================================================================

# One corner a session, as for the lane's timing views
set corner $::env(CLOCK_CORNER)
set lane_library ""
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
  if {[string match *wde_lane_*.lib $library]} {
    set lane_library $library
  }
}
read_db $::env(RESULTS_DIR)/$::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set spef $::env(RESULTS_DIR)/[file rootname $::env(CLOCK_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement"
}
puts "clock $corner: $::env(CLOCK_ODB), $parasitics parasitics"

proc summary {label arrivals} {
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  puts [format "clock %-4s %-22s %5d  min %6.1f  mean %6.1f  max %6.1f ps  spread %+6.1f %+6.1f" \
    $::corner $label [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
    [expr {[lindex $arrivals 0] - $mean}] [expr {[lindex $arrivals end] - $mean}]]
  return $mean
}

proc rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# ---- Lanes -------------------------------------------------------------------

# The view's clock tree arcs give the lane's own insertion, least and
# greatest, from its clock pin to its registers.
set channel [open $lane_library]
set text [read $channel]
close $channel
foreach kind {min max} {
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
  if {![regexp $pattern $text -> insertion($kind)]} {
    utl::error FLW 981 "no ${kind}_clock_tree_path in $lane_library"
  }
}
puts [format "clock %-4s lane insertion %.1f to %.1f ps" $corner $insertion(min) $insertion(max)]

set lane_pins {}
set lane_registers {}
foreach pin [lsort [get_pins u_lane_*/clk]] {
  set arrival [rise_arrival $pin]
  lappend lane_pins $arrival
  lappend lane_registers [expr {$arrival + ($insertion(min) + $insertion(max)) / 2}]
  puts [format "clock %-4s %-22s pin %6.1f ps  registers %6.1f to %6.1f ps" $corner [get_full_name $pin] \
    $arrival [expr {$arrival + $insertion(min)}] [expr {$arrival + $insertion(max)}]]
}
summary "lane clock pins" $lane_pins
set lane_mean [summary "lane registers (mid)" $lane_registers]

# ---- Top registers -----------------------------------------------------------

set top_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  if {[string match u_lane_* [get_full_name $pin]]} continue
  lappend top_pins [rise_arrival $pin]
}
set top_mean [summary "top registers" $top_pins]

# Registers that launch or capture at a top port
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -sort_by_slack \
                -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [[get_property $path endpoint] instance]]
}
foreach path [find_timing_paths -to [all_outputs] -sort_by_slack \
                -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [[get_property $path startpoint] instance]]
}

set groups [dict create]
set port_arrivals {}
foreach name [lsort -unique $port_registers] {
  if {[string match u_lane_* $name]} continue
  set pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock"]
  if {![llength $pin]} continue
  if {[string match g_east* $name]} {
    set group "east port registers"
  } elseif {[string match u_status* $name]} {
    set group "status port registers"
  } elseif {[regexp {^u_(input|ready)} $name]} {
    set group "input port registers"
  } else {
    set group "other port registers"
  }
  dict lappend groups $group [rise_arrival $pin]
  lappend port_arrivals [rise_arrival $pin]
}
foreach group [lsort [dict keys $groups]] {
  summary $group [dict get $groups $group]
}
set port_mean [summary "all port registers" $port_arrivals]
puts [format "clock %-4s port registers against lane registers %+6.1f ps, against top registers %+6.1f ps" \
  $corner [expr {$port_mean - $lane_mean}] [expr {$port_mean - $top_mean}]]

# ---- Clock slew --------------------------------------------------------------

# Pins from the clock port down to the sinks, through the tree's buffers
set block [ord::get_db_block]
set queue [list [[$block findBTerm clk] getNet]]
set worst 0.0
set worst_pin ""
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
    lappend queue [[$inst findITerm Y] getNet]
  }
}
puts [format "clock %-4s clock slew max %.1f ps at %s" $corner $worst $worst_pin]

report_clock_skew -setup
report_clock_skew -hold

# ---- Slack -------------------------------------------------------------------

puts [format "clock %-4s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -digits 1
