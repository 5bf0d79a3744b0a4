# ==============================================================================
# top_route.tcl
# Top ECO routing among held wires
# ==============================================================================

source [file dirname [info script]]/held_route.tcl

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set start [clock seconds]

# ---- Nets --------------------------------------------------------------------

# Names keep the escapes of the netlist, so lines are split, never read as
# lists.
set to_route {}
set handle [open $::env(ECO_NETS)]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^net (\S+)$} $line -> name]} {
    utl::error FLW 1011 "unread line in $::env(ECO_NETS): $line"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1012 "no net $name"
  }
  lappend to_route $net
}
close $handle
if {![llength $to_route]} {
  utl::error FLW 1013 "no nets to route in $::env(ECO_NETS)"
}

# ---- Route -------------------------------------------------------------------

# The flow's layer settings apply from M2 up, so a pin is reached only
# through V1. Pin access is not run, because every pin of a routed net has
# its own access point (access_points.py) inside the pin.
set drc_report $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt
file delete -force $drc_report $::env(ECO_MARKER_NETS)
held_route $block $to_route $drc_report 0 $::env(ECO_ROUTE_ITERATIONS)
puts "eco: routed after [expr {[clock seconds] - $start}] s"

# ---- Landings ----------------------------------------------------------------

lassign [check_landings $to_route] m1_segments landings strays
puts "eco: $m1_segments wire segments on M1, $landings V1 landings, [llength $strays] away from their access points"
foreach stray $strays {
  puts "eco: landing off its access point: $stray"
}

write_db $::env(ECO_OUTPUT)
puts "eco: written $::env(ECO_OUTPUT) after [expr {[clock seconds] - $start}] s"

# ---- Markers -----------------------------------------------------------------

# The signal nets on either side of a router marker are listed for the next
# pass, which routes them again, held nets included. Clock and supply wires
# are never moved.
set markers 0
set marker_nets {}
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set markers [regexp -all {violation type:} $text]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1015 "a marker names no net of the design: $name"
    }
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    lappend marker_nets $name
  }
}
set marker_nets [lsort -unique $marker_nets]
if {$markers && ![llength $marker_nets]} {
  utl::error FLW 1016 "$markers router markers name no signal net to route again, listed in $drc_report"
}
set handle [open $::env(ECO_MARKER_NETS) w]
foreach name $marker_nets {
  puts $handle "net $name"
}
close $handle
puts "eco: $markers router markers, [llength $marker_nets] signal nets in them"
