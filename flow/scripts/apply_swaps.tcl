# ==============================================================================
# apply_swaps.tcl
# Threshold voltage swaps applied to the routed database
# ==============================================================================

read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]

set count 0
set file [open $::env(RESULTS_DIR)/5_4_vt_swap.txt]
while {[gets $file line] >= 0} {
  lassign $line name master_name
  set inst   [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 970 "cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "apply_swaps: $count cells swapped"

write_db $::env(RESULTS_DIR)/5_4_vt_swap.odb
