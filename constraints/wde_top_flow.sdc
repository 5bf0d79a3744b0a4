# ==============================================================================
# wde_top_flow.sdc
# Top constraints for synthesis, placement and repair
# ==============================================================================

# The scan enable stays free here, so that repair also sees the shift paths
# and fixes their hold at the functional period.

set clock_period       1111
set west_budget        550
set east_budget        420
set south_budget       550
set scan_output_budget 420

source constraints/wde_clock.tcl
source constraints/wde_top_ports.tcl
