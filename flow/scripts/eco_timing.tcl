# ==============================================================================
# eco_timing.tcl
# Slew, setup and hold repair on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

# The flow's constraints leave the clock port undriven; sign-off drives it.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]

# ---- Parasitics of the routed wires ------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_input.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc eco_figures {label} {
  set_case_analysis 0 [get_ports scan_en]
  puts "eco $label, scan_en low"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
  unset_case_analysis [get_ports scan_en]
  puts "eco $label, scan_en free"
  report_worst_slack -min -digits 1
}
eco_figures before

# ---- Repair ------------------------------------------------------------------

set block [ord::get_db_block]
remove_fillers

# ---- Output ports behind a buffer --------------------------------------------

# Chains that the flow stitches after port buffering end on a scan flop's
# output, so those ports get their buffer here.
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} continue
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name port_buffer_$name -net_name port_buffer_${name}_net
    incr buffered
    break
  }
}
puts "eco: $buffered output ports buffered"

# The resizer works on the extracted parasitics and estimates only the nets
# that it changes. Setup is repaired with scan_en held low, as in mode func,
# because the flow's constraints time it at the functional period. Hold then
# sees the shift paths too.
set_case_analysis 0 [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

detailed_placement
check_placement -verbose

# ---- New routes --------------------------------------------------------------

# A detailed route over the kept wires of the unchanged nets did not converge
# (over 800,000 markers in its first pass), so every signal wire is removed
# and the lane is routed again from fresh guides.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: $removed wires removed"

global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb

# ---- Detailed route and fill -------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb

# ---- Result ------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
eco_figures after
