# ==============================================================================
# post_global_route.tcl
# Slew repair after the timing repair, then supplies
# ==============================================================================

# Setup repair removes buffers and leaves long nets behind, such as a spare
# flops' scan enable over 110 um at 509 ps against the 320 ps limit, so the
# design rules are repaired once more on the routed estimate.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

global_connect
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
