# ==============================================================================
# eco_wires.tcl
# Router patches and V1 landings of ECO nets
# ==============================================================================

# The path iterator skips the router's patches (RECT opcode 14 and three
# operands, offsets from the point before), which a held wire must keep.
# Each patch is returned as a layer and a box.
proc wire_patches {wire} {
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [lmap step {0 1 2 3} { $wire getData [expr {$index + $step}] }]
    }
  }
  if {![llength $offsets]} {
    return {}
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patches {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets [llength $patches]] dx1 dy1 dx2 dy2
      lappend patches [list [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
        [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  if {[llength $patches] != [llength $offsets]} {
    utl::error FLW 966 "[[$wire getNet] getName] has [llength $offsets] patches, [llength $patches] decoded"
  }
  return $patches
}

# New wires on M1 beyond the V1 landings would break the frozen first metal,
# and a landing away from its pin's access point leaves a pad that A0 lacks.
# Returns the M1 segments, the landings and the landings off their points.
proc check_landings {nets} {
  set path  [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  set m1_segments 0
  set landings 0
  set strays {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 964 "[$net getName] is not routed"
    }
    set points {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x0 y0
      foreach access [$iterm getPrefAccessPoints] {
        lassign [$access getPoint] x y
        lappend points [list [expr {$x0 + $x}] [expr {$y0 + $y}]]
      }
    }
    set iterator [odb::new_dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq "M1"} {
            incr m1_segments
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
        set point [odb::dbWirePathShape_point_get $shape]
        incr landings
        if {[lsearch -exact $points [list [$point getX] [$point getY]]] < 0} {
          lappend strays "[$net getName] [$point getX] [$point getY]"
        }
      }
    }
    odb::delete_dbWirePathItr $iterator
  }
  return [list $m1_segments $landings $strays]
}
