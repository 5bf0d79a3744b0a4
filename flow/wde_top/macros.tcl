# ==============================================================================
# macros.tcl
# Lane column, u_lane_0 north to u_lane_7 south
# ==============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---- Column geometry (um) ----------------------------------------------------

set margin      6.0
set west_column $::env(WEST_COLUMN)
set column_gap  4.0
set channel     $::env(TOP_CHANNEL)

# Lane origins stay on the 48-nm grid of M4 and M5, so that the lane's pins
# sit on the top's tracks.
set grid [expr {round(0.048 * $units)}]

proc on_grid {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

# ---- Lanes by index ----------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
  if {![regexp {^u_lane_(\d+)$} [$inst getName] -> index]} continue
  lappend lanes [list $index $inst]
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] != 8} {
  utl::error FLW 941 "expected 8 lanes, found [llength $lanes]"
}

set master [[lindex $lanes 0 1] getMaster]
set height [$master getHeight]
set pitch  [on_grid [expr {$height + round($channel * $units)}] $grid]
set x      [on_grid [expr {[$die xMin] + round(($margin + $west_column + $column_gap) * $units)}] $grid]

# The lanes' east edge, where the row pins lie, is kept near the middle of a
# global-route cell (0.57 um, from the die origin). On a cell edge the pins'
# cell lies wholly inside the lane and has no horizontal capacity: with
# lanes 370.008 um wide at x 70.032 the edge fell on x 440.04, and the top's
# global route left 2,135 overflows on the row nets (run 033).
set tile  [expr {round(0.57 * $units)}]
set width [$master getWidth]
while {abs(double(($x + $width) % $tile) / $tile - 0.5) > 0.25} {
  set x [expr {$x - $grid}]
}
set y      [on_grid [expr {[$die yMin] + round($margin * $units)}] $grid]

# ---- Placement ---------------------------------------------------------------

foreach entry [lreverse $lanes] {
  lassign $entry index inst
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "%-10s R0 %8.3f %8.3f" [$inst getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
  set y [expr {$y + $pitch}]
}

set north_margin [expr {double([$die yMax] - ($y - $pitch + $height)) / $units}]
set east_room    [expr {double([$die xMax] - $x - [$master getWidth]) / $units}]
puts [format "channel %.3f um, north margin %.3f um, east of lanes %.3f um" \
  [expr {double($pitch - $height) / $units}] $north_margin $east_room]
if {$north_margin < $margin - 0.1} {
  utl::error FLW 942 "north margin of $north_margin um is under $margin um"
}

# ---- Routing over the lanes --------------------------------------------------

# Top signals cross the lanes on M7 alone. The lane's abstract leaves a strip
# along its north edge open on M1 to M6, so the outline is blocked up to that
# edge. The other three edges keep 0.2 um free for the lane's pins.
set tech  [[ord::get_db] getTech]
set inset [expr {round(0.2 * $units)}]
foreach entry $lanes {
  set box [[lindex $entry 1] getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [$box yMax]
  }
}
