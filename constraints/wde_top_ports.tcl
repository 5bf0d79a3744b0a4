# ==============================================================================
# wde_top_ports.tcl
# Top port drivers, loads and budgets
# ==============================================================================

# ---- Drivers and loads -------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports {s_axis_tready m_axis_status_tdata m_axis_status_tvalid m_axis_status_tlast}]
set_load 5  [get_ports {east_row east_valid east_tag east_scale scan_out}]

# ---- Budgets from the mean clock arrival -------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Weight stream from the DMA, west
set stream_inputs [get_ports {s_axis_tdata s_axis_tkeep s_axis_tuser s_axis_tdest s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$outside -max $west_budget $stream_inputs
set_input_delay  {*}$outside -min 0            $stream_inputs
set_output_delay {*}$outside -max $west_budget [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0            [get_ports s_axis_tready]

# Status stream, west
set status_outputs [get_ports {m_axis_status_tdata m_axis_status_tvalid m_axis_status_tlast}]
set_input_delay  {*}$outside -max $west_budget [get_ports m_axis_status_tready]
set_input_delay  {*}$outside -min 0            [get_ports m_axis_status_tready]
set_output_delay {*}$outside -max $west_budget $status_outputs
set_output_delay {*}$outside -min 0            $status_outputs

# Rows to the MAC array, east
set east_outputs [get_ports {east_row east_valid east_tag east_scale}]
set_output_delay {*}$outside -max $east_budget $east_outputs
set_output_delay {*}$outside -min 0            $east_outputs

# Reset and scan, south
set south_inputs [get_ports {rst_n scan_en scan_in}]
set_input_delay  {*}$outside -max $south_budget      $south_inputs
set_input_delay  {*}$outside -min 0                  $south_inputs
set_output_delay {*}$outside -max $scan_output_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0                   [get_ports scan_out]
