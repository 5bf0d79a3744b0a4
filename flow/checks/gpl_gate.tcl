# ==============================================================================
# gpl_gate.tcl
# Stops the flow on faults found after global placement
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(GATE_ODB)

set block  [ord::get_db_block]
set faults 0

proc fault {message} {
  upvar #0 faults faults
  puts "FAULT: $message"
  incr faults
}

# ---- Constraints that match nothing ------------------------------------------

# Every object query in the SDC must find something.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::gate_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::gate_COMMAND {*}$args]
    if {![llength $found]} {
      puts "FAULT: COMMAND $args matches nothing"
      incr ::constraint_faults
    }
    return $found
  }]
}

set ::constraint_faults 0
read_sdc $::env(GATE_SDC)
incr faults $::constraint_faults

# ---- Unconstrained endpoints -------------------------------------------------

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# high, so in shift mode the gated registers read as unconstrained. There the
# endpoints are left to sign-off, which times them.
if {$::env(GATE_ENDPOINTS)} {
  set report $::env(REPORTS_DIR)/gpl_gate_setup.txt
  check_setup -verbose -unconstrained_endpoints > $report
  set handle [open $report]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {[llength $lines] && [lindex $lines 0] ne ""} {
    fault "check_setup: [lindex $lines 0] ([llength $lines] lines in $report)"
  }
}

# ---- Macros ------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "$name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fault "$name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault "$name overlaps [$other getName]"
    }
  }
}

# ---- Supplies ----------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      fault "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
# Cells are not legal yet after global placement, so the grid is checked
# without them; their supply pins were checked above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fault "$net grid: $message"
  }
}

puts "gpl_gate: $faults faults"
if {$faults > 0} {
  exit 1
}
