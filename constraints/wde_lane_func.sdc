# ==============================================================================
# wde_lane_func.sdc
# Lane constraints, functional mode
# ==============================================================================

set clock_period 1111
set port_budget  [expr {0.45 * $clock_period}]
set scan_budget  $port_budget
set drive_clock  1

source constraints/wde_clock.tcl

# The scan enable is low in functional operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/wde_lane_ports.tcl
