# ==============================================================================
# wde_lane_abstract.sdc
# Lane constraints for its timing views
# ==============================================================================

# No clock driver and no derates, since the top adds both to the view's arcs.
# The scan enable stays free, so that the views keep the shift arcs.

set clock_period  1111
set port_budget   [expr {0.45 * $clock_period}]
set scan_budget   $port_budget
set drive_clock   0
set apply_derates 0

source constraints/wde_clock.tcl
source constraints/wde_lane_ports.tcl
