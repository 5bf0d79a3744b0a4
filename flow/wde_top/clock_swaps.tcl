# ==============================================================================
# clock_swaps.tcl
# Threshold voltage swaps of the tree's delay cells on the routed top
# ==============================================================================

# The swaps come from flat timing (flat_clock.tcl), one 'swap cell master'
# line each, for delay cells above port registers clocked too late. The
# faster flavour keeps the cell's footprint and pins, so no wire changes.
read_db $::env(RESULTS_DIR)/$::env(SWAP_INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]

set count 0
foreach list $::env(SWAP_LISTS) {
  set file [open $list]
  while {[gets $file line] >= 0} {
    lassign $line kind name master_name
    set inst   [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$kind ne "swap" || $inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 971 "cannot read '$line' of $list"
    }
    if {[[$inst getMaster] getName] eq $master_name} continue
    puts "clock_swaps: $name [[$inst getMaster] getName] -> $master_name"
    $inst swapMaster $master
    incr count
  }
  close $file
}
puts "clock_swaps: $count cells swapped"
write_db $::env(RESULTS_DIR)/5_7_clock_swaps.odb
