# ==============================================================================
# wde_top_func.sdc
# Top constraints, functional mode
# ==============================================================================

set clock_period       1111
set west_budget        550
set east_budget        420
set south_budget       550
set scan_output_budget 420

source constraints/wde_clock.tcl

# The scan enable is low in functional operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/wde_top_ports.tcl
