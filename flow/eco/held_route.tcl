# ==============================================================================
# held_route.tcl
# Detailed route of a few nets among held wires
# ==============================================================================

source [file dirname [info script]]/eco_wires.tcl

# Every other routed net becomes special for the router, with its wires and
# the router's patches copied as special wires, which the router takes as
# fixed. Its own wires are detached meanwhile and attached again afterwards,
# and its guides are dropped (DRT-0218). Only held wires within 3 um of the
# new guides stay as obstacles, so the router works on the touched nets'
# neighbourhood alone. The router stops after the given number of iterations
# (none, its default).
#
# With pin access, the held nets' instance pins are disconnected while the
# router runs. The router writes an access point back to every connected
# pin, and it has none for a pin on a special signal net: that stops on
# DRT-0300 or corrupts the heap (the double free of run 024's electrical
# ECO). Ports stay connected, since a port without a net stops the router.
proc held_route {block to_route report pin_access {iterations {}}} {
  set units [$block getDbUnitsPerMicron]
  foreach net $to_route {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  set held {}
  set patches 0
  set path  [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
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
      incr patches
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
  puts "held_route: [llength $to_route] nets to route, [llength $held] nets held with $patches patches"

  # Global routes of the touched nets
  source $::env(FASTROUTE_TCL)
  source $::env(TOP_FLOW)/pre_global_route.tcl
  global_route -allow_congestion -verbose

  set bin    [expr {5 * $units}]
  set margin [expr {3 * $units}]
  array set near {}
  foreach net $to_route {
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
  puts "held_route: $obstacles of [llength $held] held nets near the new guides"

  set options [list -output_drc $report -verbose 1]
  if {!$pin_access} {
    lappend options -no_pin_access
  }
  if {$iterations ne ""} {
    lappend options -droute_end_iter $iterations
  }
  if {$pin_access} {
    set detached 0
    foreach net $held {
      set pins($net) [$net getITerms]
      foreach iterm $pins($net) {
        $iterm disconnect
        incr detached
      }
    }
    puts "held_route: $detached pins of held nets disconnected for pin access"
  }
  detailed_route {*}$options
  if {$pin_access} {
    foreach net $held {
      foreach iterm $pins($net) {
        $iterm connect $net
      }
    }
  }

  # Held wires back
  set cleared 0
  set differ 0
  foreach net $held {
    $net destroySWires
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    $kept_wire($net) attach $net
    if {[list [[$net getWire] length] [[$net getWire] count]] ne $fingerprint($net)} {
      incr differ
    }
  }
  puts "held_route: $cleared held nets had router wires, $differ held nets differ from the input"

  foreach net $to_route {
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 1021 "[$net getName] is not routed"
    }
  }
}

# The held nets among names, those not listed in the file own (lines
# "net <name>"), that have a pin under an M7 supply strap or within margin
# um of its sides
proc strap_held_nets {block names own_file margin_um} {
  set own {}
  set handle [open $own_file]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^net (\S+)$} $line -> name]} {
      utl::error FLW 1017 "unread line in $own_file: $line"
    }
    dict set own $name 1
  }
  close $handle
  if {![dict size $own]} {
    utl::error FLW 1018 "no nets in $own_file"
  }
  set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
  set straps {}
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        lappend straps [list [expr {[$box xMin] - $margin}] [$box yMin] \
                             [expr {[$box xMax] + $margin}] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    utl::error FLW 1019 "no M7 supply straps found"
  }
  set kept {}
  foreach name $names {
    if {[dict exists $own $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1030 "no net $name"
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      set under 0
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y >= $y1 && $y <= $y2} {
          set under 1
          break
        }
      }
      if {$under} {
        lappend kept $name
        break
      }
    }
  }
  return $kept
}
