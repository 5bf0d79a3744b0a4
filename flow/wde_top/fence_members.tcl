# ==============================================================================
# fence_members.tcl
# Cells added since the fences join the fence they sit in
# ==============================================================================

# Port and repair cells belong to no group, and the detailed placer would
# push them out of every fence. Each joins the fence around its centre while
# that fence stays under the fill limit. The rest are legalized just outside,
# in the free bands and gaps. Spare clusters stay out of the fences: a
# cluster that straddled a fence edge was split, and its flop legalized 23 um
# away inside the fence (run 019).
set block [ord::get_db_block]

# The input stripe's fence goes once global placement has put the input
# registers behind their pins. The detailed placer could not legalize that
# tall, narrow fence (DPL-0017 on its registers, moving others 130 um along
# it, run 019), and without it the stream inputs' hold cells can sit beside
# their registers.
set group [$block findGroup input]
if {$group ne "NULL"} {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  puts "fence_members: input fence taken away after global placement"
}
set fill_limit 0.75

set fences {}
set capacity [dict create]
set filled   [dict create]
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  set area 0
  foreach box [$region getBoundaries] {
    lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr area [expr {[$box getDX] * [$box getDY]}]
  }
  dict set capacity $group $area
  set used 0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    incr used [expr {[$master getWidth] * [$master getHeight]}]
  }
  dict set filled $group $used
}

set joined 0
set left   0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  if {[string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach fence $fences {
    lassign $fence group x0 y0 x1 y1
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    if {[dict get $filled $group] + $area <= $fill_limit * [dict get $capacity $group]} {
      $group addInst $inst
      dict incr filled $group $area
      incr joined
    } else {
      incr left
    }
    break
  }
}
puts "fence_members: $joined cells joined the fence they sit in, $left left outside full fences"
dict for {group used} $filled {
  puts [format "fence_members: %-9s %5.1f%%" [$group getName] [expr {100.0 * $used / [dict get $capacity $group]}]]
}
