# ==============================================================================
# route_probe.tcl
# Global route of the placed top for congestion and slack
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc constraints/wde_top_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(TOP_FLOW)/pre_global_route.tcl

global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_probe.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
