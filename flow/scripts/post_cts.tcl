# ==============================================================================
# post_cts.tcl
# Tree balancing, then repair with built clocks
# ==============================================================================

source $::env(FLOW_SCRIPTS)/clock_balance.tcl

# ---- Constraints on the built tree -------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# ---- Repair ------------------------------------------------------------------

repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
tree_summary repaired
report_worst_slack -max
report_worst_slack -min
