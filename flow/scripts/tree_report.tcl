# ==============================================================================
# tree_report.tcl
# Clock arrival, skew and slew of one corner
# ==============================================================================

# One corner a session, as for the timing views
set corner $::env(TREE_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(TREE_ODB)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set spef $::env(RESULTS_DIR)/[file rootname $::env(TREE_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc spread {label pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathfunc::sum {*}$arrivals] / [llength $arrivals]}]
  puts [format "tree %-5s %-16s %5d pins  arrival %6.1f / %6.1f / %6.1f ps  mean %+6.1f %+6.1f" \
    $::corner $label [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
    [expr {[lindex $arrivals 0] - $mean}] [expr {[lindex $arrivals end] - $mean}]]
}

proc tcl::mathfunc::sum {args} {
  set total 0.0
  foreach value $args {
    set total [expr {$total + $value}]
  }
  return $total
}

# ---- Sinks -------------------------------------------------------------------

set registers [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
set srams     [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "is_clock"]
spread sinks     $registers
spread srams     $srams

# ---- Registers on port paths -------------------------------------------------

set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -sort_by_slack \
                -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [[get_property $path endpoint] instance]
}
foreach path [find_timing_paths -to [all_outputs] -sort_by_slack \
                -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [[get_property $path startpoint] instance]
}
set port_clocks {}
foreach inst [lsort -unique $port_registers] {
  lappend port_clocks {*}[get_pins -quiet -of_objects $inst -filter "is_clock"]
}
spread ports $port_clocks

# ---- Slew at every pin of the tree ------------------------------------------

# Nets from the clock port down to the sinks, through buffers and gates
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
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match SDFH* $master] || [string match DFF* $master]} continue
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts [format "tree %-5s clock slew max %.1f ps at %s" $corner $worst $worst_pin]

report_clock_skew -setup
report_clock_skew -hold
