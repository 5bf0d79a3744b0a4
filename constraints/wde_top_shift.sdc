# ==============================================================================
# wde_top_shift.sdc
# Top constraints, scan shift mode
# ==============================================================================

set clock_period       10000
set west_budget        3000
set east_budget        3000
set south_budget       3000
set scan_output_budget 3000

source constraints/wde_clock.tcl

# The scan enable is high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source constraints/wde_top_ports.tcl
