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

# Setup from the scan inputs is false in mode func and met at the shift
# period, so repair leaves the chain wires to the northern lanes alone and
# keeps their hold.
set_false_path -setup -from [get_ports scan_in*]
