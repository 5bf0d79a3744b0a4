# ==============================================================================
# break_utilization.tcl
# Copy of a level with excess buffers for the check
# ==============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]

# Unconnected buffers worth 3% of the core, as if repair had run away
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil(0.03 * [$core dx] * [$core dy] / $buffer_area))}]
for {set i 0} {$i < $count} {incr i} {
  set inst [odb::dbInst_create $block $master break_buffer_$i]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "break_utilization: $count buffers added"

write_db $::env(BROKEN_ODB)
