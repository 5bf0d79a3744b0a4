# ==============================================================================
# region_figures.tcl
# Utilization of the top's fences, columns and channels
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(FIGURES_ODB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc square_microns {value units} {
  return [expr {double($value) / $units / $units}]
}

# ---- Cells by location -------------------------------------------------------

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [expr {[$master getWidth] * [$master getHeight]}] [$inst getGroup]]
}

proc area_inside {cells x0 y0 x1 y1} {
  set area 0
  set count 0
  foreach cell $cells {
    lassign $cell x y cell_area
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      incr area $cell_area
      incr count
    }
  }
  return [list $count $area]
}

# ---- Fences ------------------------------------------------------------------

set west_x {}
set east_x {}
set lane_west [[[$block findInst u_lane_0] getBBox] xMin]
foreach group [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getGroups]] {
  set region [$group getRegion]
  set capacity 0
  set area 0
  set count 0
  foreach box [$region getBoundaries] {
    incr capacity [expr {[$box getDX] * [$box getDY]}]
    lassign [area_inside $cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]] box_count box_area
    incr count $box_count
    incr area $box_area
    if {[$box xMax] < $lane_west} {
      set west_x [list [$box xMin] [$box xMax]]
    } else {
      set east_x [list [$box xMin] [$box xMax]]
    }
  }
  puts [format "figure fence_%-9s cells %5d  area %7.1f um2  of %7.1f um2  %5.1f%%" [$group getName] $count \
    [square_microns $area $units] [square_microns $capacity $units] [expr {100.0 * $area / $capacity}]]
}

# ---- Columns, gaps and channels ----------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
  if {[string match u_lane_* [$inst getName]]} {
    lappend lanes [$inst getBBox]
  }
}
set lanes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $lanes]
set lane_east [[lindex $lanes 0] xMax]

set spans [list \
  west_column [lindex $west_x 0] [lindex $west_x 1] \
  west_gap    [lindex $west_x 1] $lane_west \
  east_gap    $lane_east [lindex $east_x 0] \
  east_strip  [lindex $east_x 0] [lindex $east_x 1]]
foreach {name x0 x1} $spans {
  lassign [area_inside $cells $x0 [$core yMin] $x1 [$core yMax]] count area
  set capacity [expr {double($x1 - $x0) * [$core dy]}]
  puts [format "figure %-17s cells %5d  area %7.1f um2  of %7.1f um2  %5.1f%%" $name $count \
    [square_microns $area $units] [square_microns $capacity $units] [expr {100.0 * $area / $capacity}]]
}

set count 0
set area 0
set capacity 0
for {set i 0} {$i < [llength $lanes] - 1} {incr i} {
  set south [lindex $lanes $i]
  set north [lindex $lanes [expr {$i + 1}]]
  lassign [area_inside $cells $lane_west [$south yMax] $lane_east [$north yMin]] channel_count channel_area
  incr count $channel_count
  incr area $channel_area
  set capacity [expr {$capacity + double($lane_east - $lane_west) * ([$north yMin] - [$south yMax])}]
}
puts [format "figure %-17s cells %5d  area %7.1f um2  of %7.1f um2  %5.1f%%" channels $count \
  [square_microns $area $units] [square_microns $capacity $units] [expr {100.0 * $area / $capacity}]]

# ---- Top cells ---------------------------------------------------------------

set logic 0
set logic_area 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} {
    incr physical
    continue
  }
  incr logic
  incr logic_area [expr {[$master getWidth] * [$master getHeight]}]
}
puts [format "figure top_cells         %6d  area %7.1f um2  (%d tap and end cells apart)" $logic \
  [square_microns $logic_area $units] $physical]
