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
# through V1. In A1, pin access is not run, because every pin of a routed
# net has its own access point (access_points.py) inside the pin. The A0
# electrical ECO runs it (ECO_PIN_ACCESS=1), since its new cells have none.
# A repair pass (ECO_FAULTS) puts the corner blockages of lane_route.tcl
# over the faults and the held line ends near them.
set pin_access [expr {[info exists ::env(ECO_PIN_ACCESS)] && $::env(ECO_PIN_ACCESS) eq "1"}]
set blockages {}
if {[info exists ::env(ECO_FAULTS)] && $::env(ECO_FAULTS) ne ""} {
  set blockages [corner_blockages $block $to_route $::env(ECO_FAULTS)]
}
set drc_report $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt
file delete -force $drc_report $::env(ECO_MARKER_NETS)
held_route $block $to_route $drc_report $pin_access $::env(ECO_ROUTE_ITERATIONS)
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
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
# pass, which routes them again, held nets included. Supply wires are never
# moved, and clock wires only where ECO_MARKER_CLOCKS is 1: the A0
# electrical ECO may move a clock leaf net whose wire blocks a new buffer's
# only way into a pin, while A1 keeps the clock tree frozen.
set markers 0
set marker_nets {}
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  # A marker against a corner blockage alone is no fault of the layout,
  # where the wire keeps the plain spacing to the held shape, so it is left
  # to the corner check that follows.
  set entries [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end]
  set blocked 0
  if {[llength $blockages]} {
    set blocked [llength [lsearch -all -regexp $entries {srcs:[^\n]*obstruction:}]]
    set entries [lsearch -all -inline -not -regexp $entries {srcs:[^\n]*obstruction:}]
  }
  set text [join $entries \n]
  set markers [llength $entries]
  if {$blocked} {
    puts "eco: $blocked router markers against corner blockages alone"
  }
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1015 "a marker names no net of the design: $name"
    }
    set clocks [expr {[info exists ::env(ECO_MARKER_CLOCKS)] && $::env(ECO_MARKER_CLOCKS) eq "1"}]
    if {[$net isSpecial] || [$net getSigType] ni [expr {$clocks ? {SIGNAL CLOCK} : {SIGNAL}}]} continue
    lappend marker_nets $name
  }
}
set marker_nets [lsort -unique $marker_nets]

# Where ECO_OWN_NETS lists the nets that the ECO has routed (the top's
# corner passes and their marker passes), a held net outside them with a
# pin under or beside an M7 supply strap keeps its wires, and the ECO net on
# the marker's other side is routed round them. Under the straps the grid's
# via stacks close M3 at every rail. In run 036 corner pass 1 left a short
# between an ECO net and held net _07282_, whose driver sits under a strap
# pair; the marker pass that routed _07282_ again left it four shorts with
# the VDD stacks on M3, which three more passes kept. The first route's
# marker passes route such nets again: in run 036 they named 16 of them
# and left no marker.
if {[info exists ::env(ECO_OWN_NETS)] && $::env(ECO_OWN_NETS) ne ""} {
  set kept [strap_held_nets $block $marker_nets $::env(ECO_OWN_NETS) $::env(ECO_STRAP_MARGIN)]
  foreach name $kept {
    puts "eco: held net $name has a pin under or beside a strap and keeps its wires"
  }
  foreach name $kept {
    set marker_nets [lsearch -all -inline -exact -not $marker_nets $name]
  }
}
if {$markers && ![llength $marker_nets]} {
  utl::error FLW 1016 "$markers router markers name no signal net to route again, listed in $drc_report"
}
set handle [open $::env(ECO_MARKER_NETS) w]
foreach name $marker_nets {
  puts $handle "net $name"
}
close $handle
puts "eco: $markers router markers, [llength $marker_nets] signal nets in them"
