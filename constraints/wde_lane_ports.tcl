# ==============================================================================
# wde_lane_ports.tcl
# Lane port drivers, loads and budgets
# ==============================================================================

# ---- Drivers and loads -------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# The flow's constraints leave the clock port undriven, so that the lane's
# timing views keep the driver out of every arc.
if {$drive_clock} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# ---- Budgets from the mean clock arrival -------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link and status, west
set link_inputs  [get_ports {lnk_valid lnk_kind lnk_user lnk_data}]
set link_outputs [get_ports {lnk_credit lane_status}]
set_input_delay  {*}$outside -max $port_budget $link_inputs
set_input_delay  {*}$outside -min 0            $link_inputs
set_output_delay {*}$outside -max $port_budget $link_outputs
set_output_delay {*}$outside -min 0            $link_outputs

# Rows, east
set row_outputs [get_ports {row_data row_valid row_tag row_scale}]
set_output_delay {*}$outside -max $port_budget $row_outputs
set_output_delay {*}$outside -min 0            $row_outputs

# Reset and scan, south
set control_inputs [get_ports {rst_n scan_en}]
set_input_delay  {*}$outside -max $port_budget $control_inputs
set_input_delay  {*}$outside -min 0            $control_inputs
set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in]
set_input_delay  {*}$outside -min 0            [get_ports scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0            [get_ports scan_out]
