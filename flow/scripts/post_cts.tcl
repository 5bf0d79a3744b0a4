# ==============================================================================
# post_cts.tcl
# SRAMs onto the register tree, then repair with built clocks
# ==============================================================================

set block [ord::get_db_block]

# ---- SRAM clock pins onto register leaves ------------------------------------

foreach entry $::sram_clocks {
  lassign $entry name registers
  set inst [$block findInst $name]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  foreach register $registers {
    set flop [$block findInst $register]
    lassign [[$flop findITerm CLK] getAvgXY] found fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  [$inst findITerm clk] connect [[$best findITerm CLK] getNet]
  puts [format "post_cts: %s on the leaf of %s, %.1f um away" $name [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# ---- Constraints on the built tree -------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
