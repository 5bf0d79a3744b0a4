# ==============================================================================
# repair_place.tcl
# Setup repair after detailed placement, inside the fences
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_5_place_dp.odb

# Functional constraints, because the flow's own leave scan_en free at the
# functional period, where its static tree would take every repair move.
read_sdc $::env(REPAIR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ---- Repair ------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# New buffers join the fence they were put in before legalization.
source $::env(TOP_FLOW)/fence_members.tcl
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_connect

# ---- Result ------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
