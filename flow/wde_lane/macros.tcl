# ==============================================================================
# macros.tcl
# Lane SRAM row along the south core edge
# ==============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [[[lindex [$block getRows] 0] getSite] getWidth]

# Macros of one master in decoder order, taken from the wrapper instance path
proc lane_macros {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {(\d+)} [$inst getName] -> index]} {
      utl::error FLW 901 "SRAM [$inst getName] carries no decoder index"
    }
    lappend found [list $index $inst]
  }
  if {[llength $found] != 4} {
    utl::error FLW 902 "expected 4 instances of $master_name, found [llength $found]"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set stream_buffers [lane_macros $block fakeram_256x64]
set value_tables   [lane_macros $block fakeram7_256x32]

# ---- Logic regions, west to east (um) ----------------------------------------

# Every pin edge faces a region of at least 14 um, and macros that turn their
# backs to each other abut. The scatter region takes what is left at the east.
set link_region    48.0
set central_region 108.0
set refill_region  18.0
set table_region   21.0

# ---- Row of macros -----------------------------------------------------------

# R0 has the pins on the west edge, MY on the east edge.
set row {}
lappend row [list region $link_region]
lappend row [list macro [lindex $stream_buffers 0] R0]
lappend row [list macro [lindex $stream_buffers 1] MY]
lappend row [list region $central_region]
lappend row [list macro [lindex $stream_buffers 2] R0]
lappend row [list macro [lindex $stream_buffers 3] MY]
lappend row [list region $refill_region]
lappend row [list macro [lindex $value_tables 0] MY]
lappend row [list region $table_region]
lappend row [list macro [lindex $value_tables 1] R0]
lappend row [list macro [lindex $value_tables 2] MY]
lappend row [list region $table_region]
lappend row [list macro [lindex $value_tables 3] R0]

set x [$core xMin]
set y [$core yMin]
foreach item $row {
  lassign $item kind object orient
  if {$kind eq "region"} {
    set x [expr {$x + round($object * $units)}]
    set x [expr {[$core xMin] + (($x - [$core xMin] + $site - 1) / $site) * $site}]
    continue
  }
  $object setOrient $orient
  $object setLocation $x $y
  $object setPlacementStatus FIRM
  set x [expr {$x + [[$object getMaster] getWidth]}]
  puts [format "%-60s %-3s %8.3f %8.3f" [$object getName] $orient \
    [expr {double([[$object getBBox] xMin]) / $units}] [expr {double($y) / $units}]]
}

set scatter_region [expr {double([$core xMax] - $x) / $units}]
puts [format "scatter region %.2f um" $scatter_region]
if {$scatter_region < 14.0} {
  utl::error FLW 903 "scatter region of $scatter_region um is under 14 um"
}
