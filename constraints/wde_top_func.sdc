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

# With scan_en low every scan flop takes D, and the scan inputs reach only SI
# pins and the lanes' scan_in pins (make check-scan-paths-top and
# check-scan-paths-lane show both, and that scan_en reaches every scan flop),
# so no value on them is captured in this mode. The chain wires to the
# northern lanes cross the lane column and cannot meet the functional period.
set_false_path -from [get_ports scan_in*]

# The scan outputs are read only in mode shift, and each follows the last flop
# of its chain through buffers (make check-scan-paths-top), so nothing samples
# them in this mode.
set_false_path -to [get_ports scan_out*]
