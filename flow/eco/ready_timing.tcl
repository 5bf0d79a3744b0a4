# ==============================================================================
# ready_timing.tcl
# Slack of the ready register at one corner
# ==============================================================================

set corner $::env(READY_CORNER)
set report $::env(READY_REPORT)
set lines  {}
set failures {}

proc finish {} {
  global lines failures report
  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
  lappend lines [expr {[llength $failures] ? "READY TIMING FAIL" : "READY TIMING PASS"}]
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  exit [expr {[llength $failures] ? 1 : 0}]
}

# ---- Design ------------------------------------------------------------------

# One corner a session, as for the timing views
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(READY_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set spef [file rootname $::env(READY_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  lappend failures "[file tail $::env(READY_ODB)] has neither parasitics nor global routes"
  finish
}

# The port budgets follow the built tree's mean arrival, so the wires are
# loaded before the constraints.
set ::clock_tree_built 1
read_sdc constraints/wde_top_func.sdc

# ---- Registers ---------------------------------------------------------------

set block [ord::get_db_block]
set ready {}
set counts {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match {u_ready.s_axis_tready$*} $name]} {
    lappend ready [sta::find_instance [$inst getName]]
  } elseif {[regexp {^u_ready\.g_lane_credit\[\d\]\.u_count\.count\[\d\]\$} $name]} {
    lappend counts [sta::find_instance [$inst getName]]
  }
}
if {[llength $ready] != 1 || [llength $counts] != 32} {
  lappend failures "[llength $ready] ready registers and [llength $counts] count registers, not 1 and 32"
  finish
}
foreach pin [get_pins -of_objects [lindex $ready 0]] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    set endpoint $pin
  }
}

# ---- Slack -------------------------------------------------------------------

set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
lappend lines "design      [file tail $::env(READY_ODB)], $parasitics, corner $corner, $check"
lappend lines "endpoint    [get_full_name $endpoint]"

proc worst {label paths} {
  global lines failures
  if {![llength $paths]} {
    lappend failures "no constrained path $label"
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  lappend lines [format "%-11s %+8.1f ps  from %s" $label $slack [get_full_name [get_property $path startpoint]]]
  if {$slack < 0} {
    lappend failures [format "%s slack %+.1f ps" $label $slack]
  }
}

worst "all paths" [find_timing_paths -to $endpoint -path_delay $delay -group_path_count 1]
worst "counts" [find_timing_paths -from $counts -to $endpoint -path_delay $delay -group_path_count 1]
worst "ports" [find_timing_paths -from [all_inputs -no_clocks] -to $endpoint -path_delay $delay -group_path_count 1]

report_checks -to $endpoint -path_delay $delay -digits 1 -fields {cap slew fanout}
finish
