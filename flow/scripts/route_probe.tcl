# ==============================================================================
# route_probe.tcl
# Global route of a placed database, for congestion and slack
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PROBE_ODB)
read_sdc $::env(PROBE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/route_probe_congestion.rpt
estimate_parasitics -global_routing

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -scenes slow
report_checks -path_delay max -scenes slow -fields {cap slew fanout} -digits 1
