# ==============================================================================
# wde_lane_shift.sdc
# Lane constraints, scan shift mode
# ==============================================================================

set clock_period 10000
set port_budget  3000
set scan_budget  3000
set drive_clock  1

source constraints/wde_clock.tcl

# The scan enable is high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source constraints/wde_lane_ports.tcl
