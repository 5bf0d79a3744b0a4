# ==============================================================================
# break_utilization.tcl
# Copy of a level with excess buffers for the check
# ==============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]

# Over the target: unconnected buffers worth 3% of the core, as if repair had
# run away. Under it: standard cells worth 3% of the core taken out.
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$::env(BREAK_SIDE) eq "over"} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer_area [expr {double([$master getWidth]) * [$master getHeight]}]
  set count [expr {int(ceil(0.03 * $core_area / $buffer_area))}]
  for {set i 0} {$i < $count} {incr i} {
    set inst [odb::dbInst_create $block $master break_buffer_$i]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
  }
  puts "break_utilization: $count buffers added"
} else {
  set removed_area 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {$removed_area >= 0.03 * $core_area} break
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
    set removed_area [expr {$removed_area + double([$master getWidth]) * [$master getHeight]}]
    odb::dbInst_destroy $inst
    incr count
  }
  puts "break_utilization: $count cells removed"
}

write_db $::env(BROKEN_ODB)
