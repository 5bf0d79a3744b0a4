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

# Corner blockages of a repair pass (see lane_route.tcl): one over each fault
# of the list, and over each held line end near the faults, 2 x
# ECO_CORNER_BLOCK_NM larger than the line end. Returns the obstructions.
proc corner_blockages {block touched faults} {
  set units [$block getDbUnitsPerMicron]
  set blockages {}
  set tech [[ord::get_db] getTech]
  set up_via(M1) [$tech findVia VIA12]
  set up_via(M2) [$tech findVia VIA23]
  set pads {}
  set points {}
  foreach net $touched {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x0 y0
      foreach access [$iterm getPrefAccessPoints] {
        set access_layer [[$access getLayer] getName]
        if {![info exists up_via($access_layer)]} continue
        lassign [$access getPoint] x y
        lappend points [expr {$x0 + $x}] [expr {$y0 + $y}]
        foreach box [$up_via($access_layer) getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          lappend pads [list [$layer getName] [expr {$x0 + $x + [$box xMin]}] [expr {$y0 + $y + [$box yMin]}] \
            [expr {$x0 + $x + [$box xMax]}] [expr {$y0 + $y + [$box yMax]}]]
        }
      }
    }
  }
  set size [expr {$::env(ECO_CORNER_BLOCK_NM) * $units / 1000}]
  # M4 to M6 keep 40 nm at convex corners (the technology LEF's
  # CORNERSPACING CONVEXCORNER CORNERONLY 0.048 SPACING 0.04), more than
  # their plain spacing, so a blockage there reaches that much further.
  set wide_corner {M4 40 M5 40 M6 40}
  set skipped 0
  set handle [open $faults]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    lassign [split $line " "] net layer_name x1 y1 x2 y2 kind
    # Both nets of such a fault are routed again, and the router keeps
    # the corner rule between them (corner_check.py).
    if {$kind eq "route"} continue
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set reach $size
    if {[dict exists $wide_corner $layer_name]} {
      set reach [expr {$size + max(0, [dict get $wide_corner $layer_name] * $units / 1000 - $spacing)}]
    }
    set box [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
    lassign $box bx1 by1 bx2 by2
    set beside 0
    if {$kind eq "end"} {
      foreach {px py} $points {
        if {$px >= $x1 - 100 && $px <= $x2 + 100 && $py >= $y1 - 100 && $py <= $y2 + 100} {
          set beside 1
          break
        }
      }
    }
    foreach pad $pads {
      lassign $pad pad_layer px1 py1 px2 py2
      if {$pad_layer eq $layer_name && max($bx1 - $px2, $px1 - $bx2) < $spacing \
          && max($by1 - $py2, $py1 - $by2) < $spacing} {
        set beside 1
        break
      }
    }
    if {$beside} {
      incr skipped
      continue
    }
    lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
  }
  close $handle
  puts "eco: [llength $blockages] corner blockages of [expr {2 * $::env(ECO_CORNER_BLOCK_NM)}] nm, $skipped beside pins"
  return $blockages
}
