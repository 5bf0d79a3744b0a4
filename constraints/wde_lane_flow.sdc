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

# Fanout limit for repair only. Run 018's single over-limit data net was a
# BUFx10 driving 87 pins across the lane: 316 ps at SS and 333 ps at FF on
# the routed wires against 320 ps, where the global-route estimate had it
# 20% under the limit. Nets of more than 48 pins are split by repair.
set_max_fanout 48 [current_design]
