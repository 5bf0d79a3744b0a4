# ==============================================================================
# wde_lane_flow.sdc
# Lane constraints for synthesis, placement and repair
# ==============================================================================

# The scan enable stays free here, so that repair also sees the shift paths
# and fixes their hold at the functional period.

set clock_period 1111
set port_budget  [expr {0.45 * $clock_period}]
set scan_budget  $port_budget
set drive_clock  0

source constraints/wde_clock.tcl
source constraints/wde_lane_ports.tcl
