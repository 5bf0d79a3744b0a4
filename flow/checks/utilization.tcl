# ==============================================================================
# utilization.tcl
# Utilization of a level over its core
# ==============================================================================

source [file join [file dirname [info script]] results.tcl]

# An empty target reports the figure without judging it.
set target $::env(UTILIZATION_TARGET)
if {$target ne ""} {
  set target    [expr {double($target)}]
  set tolerance [expr {double($::env(UTILIZATION_TOLERANCE))}]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---- Areas -------------------------------------------------------------------

# Taps, spares, tree, hold and repair buffers count as standard cells. Fill
# and decap cells are left out.
set cell_area  0.0
set macro_area 0.0
set fill_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [area_um2 $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[is_fill $master]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

result "standard-cell area"   [format "%.1f um2" $cell_area]  none REPORT
result "macro area"           [format "%.1f um2" $macro_area] none REPORT
result "fill and decap area"  [format "%.1f um2" $fill_area]  none REPORT
result "core area"            [format "%.1f um2" $core_area]  none REPORT

# ---- Utilization -------------------------------------------------------------

# The requirement of 53% with spares is a target, so the figure passes within
# the tolerance on both sides of it.
if {$core_area <= 0.0 || $cell_area <= 0.0} {
  result "utilization" "not measured" [expr {$target eq "" ? "none" : "$target % within $tolerance"}] FAIL
} else {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  if {$target eq ""} {
    result "utilization" [format "%.2f %%" $utilization] none REPORT
  } else {
    result "utilization" [format "%.2f %%" $utilization] \
      [format "%.1f to %.1f %%" [expr {$target - $tolerance}] [expr {$target + $tolerance}]] \
      [verdict [expr {abs($utilization - $target) <= $tolerance}]]
  }
  result "cells over the core outside macros" \
    [format "%.2f %%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]] none REPORT
}

finish utilization
