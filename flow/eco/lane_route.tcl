# ==============================================================================
# lane_route.tcl
# ECO routing around held wires, with corner blockages
# ==============================================================================

source [file dirname [info script]]/eco_wires.tcl

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set start [clock seconds]

# ---- Nets --------------------------------------------------------------------

set touched {}
set handle [open $::env(ECO_NETS)]
# Names keep the escapes of the netlist, so lines are split, never read as
# lists.
foreach line [split [read $handle] \n] {
  if {![regexp {^net (\S+)$} $line -> name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 961 "no net $name"
  }
  lappend touched $net
}
close $handle
if {![llength $touched]} {
  utl::error FLW 962 "no nets to route in $::env(ECO_NETS)"
}

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ---- Held wires --------------------------------------------------------------

# The detailed router rips up and reroutes the nets around the ones it
# routes. Every other routed net is therefore made special for the
# router, with its wires copied as special wires, which the router takes as
# fixed. Its own wires are detached meanwhile, because the router clears
# the wires of special nets, and attached again afterwards. Their global
# route guides are dropped, which the router would otherwise read for nets
# it no longer routes (DRT-0218).
set held {}
set path [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
set patch_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set extent {}
  set iterator [odb::new_dbWirePathItr]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        set point [odb::dbWirePathShape_point_get $shape]
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $special [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      lappend extent [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  odb::delete_dbWirePathItr $iterator

  foreach patch [wire_patches [$net getWire]] {
    lassign $patch layer x1 y1 x2 y2
    odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
    lappend extent $x1 $y1 $x2 $y2
    incr patch_count
  }
  $net clearGuides
  $net setSpecial
  lappend held $net
  set fingerprint($net) [list [[$net getWire] length] [[$net getWire] count]]
  set kept_wire($net) [$net getWire]
  $kept_wire($net) detach
  set xs [lmap {x1 y1 x2 y2} $extent { list $x1 $x2 }]
  set ys [lmap {x1 y1 x2 y2} $extent { list $y1 $y2 }]
  set bounds($net) [list [tcl::mathfunc::min {*}[join $xs]] [tcl::mathfunc::min {*}[join $ys]] \
    [tcl::mathfunc::max {*}[join $xs]] [tcl::mathfunc::max {*}[join $ys]]]
}
puts "eco: [llength $touched] nets to route, [llength $held] nets held with $patch_count patches,\
  [expr {[clock seconds] - $start}] s"

# ---- Global route ------------------------------------------------------------

# M1 is frozen, so routing starts on M2 and reaches a pin only through V1.
# A repair pass keeps the guides of the first route, which the database
# holds, unless a net lost them while it was held in an earlier pass.
set_routing_layers -signal M2-M6 -clock M2-M6
set unguided [llength [lmap net $touched { if {[llength [$net getGuides]]} continue; set net }]]
if {$::env(ECO_GLOBAL_ROUTE) || $unguided} {
  set_global_routing_layer_adjustment M2-M6 0.25
  global_route -allow_congestion -verbose
}
foreach net $touched {
  if {![llength [$net getGuides]]} {
    utl::error FLW 963 "[$net getName] has no route guides"
  }
}

# Only held wires within 3 um of the guides stay as obstacles, which
# spares the router most of them. Bins of 5 um mark the guides.
set bin    [expr {5 * $units}]
set margin [expr {3 * $units}]
array set near {}
foreach net $touched {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set x [expr {([$box xMin] - $margin) / $bin}]} {$x <= ([$box xMax] + $margin) / $bin} {incr x} {
      for {set y [expr {([$box yMin] - $margin) / $bin}]} {$y <= ([$box yMax] + $margin) / $bin} {incr y} {
        set near($x,$y) 1
      }
    }
  }
}
set obstacles 0
foreach net $held {
  lassign $bounds($net) x1 y1 x2 y2
  set close 0
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin && !$close} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      if {[info exists near($x,$y)]} {
        set close 1
        break
      }
    }
  }
  if {$close} {
    incr obstacles
  } else {
    $net destroySWires
  }
}
puts "eco: [llength $held] held nets, $obstacles of them near the guides"

# ---- Corner blockages --------------------------------------------------------

# The router does not keep the corner spacing of M2 and M3 (20 nm) against
# special wires. Where a repair pass follows a corner fault, a blockage a
# little larger than the held line end keeps the new wire at least the plain
# spacing away from it, which clears the corner rule.
# A blockage over a fault is left out only where it would come within the
# plain spacing of a pad of a net being routed in both x and y, because the
# router cannot move that pad and would mark it.
# The same blockage goes over every held line end near the faults of a repair
# pass, else the new wires make new faults there, but none within 100 nm of
# the access points, where a line end is not itself a fault.
set blockages {}
if {[info exists ::env(ECO_FAULTS)] && $::env(ECO_FAULTS) ne ""} {
  set blockages [corner_blockages $block $touched $::env(ECO_FAULTS)]
}

# ---- Detailed route ----------------------------------------------------------

# Pin access is not run. Every pin of a routed net has its own access point
# (access_points.py), which keeps M1 as it was.
set drc_report $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt
file delete -force $drc_report
if {[info exists ::env(ECO_MARKER_NETS)] && $::env(ECO_MARKER_NETS) ne ""} {
  file delete -force $::env(ECO_MARKER_NETS)
}
detailed_route -output_drc $drc_report -verbose 1 -no_pin_access \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
puts "eco: routed after [expr {[clock seconds] - $start}] s"

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# ---- Held wires back ---------------------------------------------------------

set cleared 0
set moved 0
foreach net $held {
  $net destroySWires
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  $kept_wire($net) attach $net
  if {[list [[$net getWire] length] [[$net getWire] count]] ne $fingerprint($net)} {
    incr moved
  }
}
puts "eco: $cleared held nets had router wires, $moved held nets differ from A0"

# ---- Landings ----------------------------------------------------------------

lassign [check_landings $touched] m1_segments landings strays
puts "eco: $m1_segments wire segments on M1, $landings V1 landings, [llength $strays] away from their access points"
foreach stray $strays {
  puts "eco: landing off its access point: $stray"
}

write_db $::env(ECO_OUTPUT)
puts "eco: written $::env(ECO_OUTPUT) after [expr {[clock seconds] - $start}] s"
# A marker against a corner blockage alone is no fault of the layout, where
# the wire keeps the plain spacing to the held shape, so it is left to the
# corner check that follows.
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  set handle [open $drc_report]
  set markers [lrange [split [string map {"violation type:" \x01} [read $handle]] \x01] 1 end]
  close $handle
  set blocked [llength [lsearch -all -regexp $markers {srcs:[^\n]*obstruction:}]]
  set faults [lsearch -all -inline -not -regexp $markers {srcs:[^\n]*obstruction:}]
  if {[llength $blockages] && [llength $faults] && [info exists ::env(ECO_MARKER_NETS)] && $::env(ECO_MARKER_NETS) ne ""} {
    # A corner pass whose blockages crowd a dense spot can leave markers
    # between its wires and held ones. Their signal nets are listed, and the
    # make rule routes them once more without blockages.
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [join $faults \n]] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 966 "a marker names no net of the design: $name"
      }
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      lappend names $name
    }
    set names [lsort -unique $names]
    if {![llength $names]} {
      utl::error FLW 967 "[llength $faults] router markers name no signal net to route again, listed in $drc_report"
    }
    set handle [open $::env(ECO_MARKER_NETS) w]
    foreach name $names {
      puts $handle "net $name"
    }
    close $handle
    puts "eco: [llength $faults] router markers beside the corner blockages, [llength $names] signal nets in them"
  } elseif {[llength $blockages] == 0 || $blocked < [llength $markers]} {
    utl::error FLW 965 "the router left violations, listed in $drc_report"
  }
  puts "eco: $blocked router markers against corner blockages alone"
}
