# ==============================================================================
# eco_slew.tcl
# Slew misses of the routed lane, listed for the ECO
# ==============================================================================

# As for the hold ECO, this session only lists the nets and apply_slew.tcl
# changes them on a fresh database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_6_slew.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# ---- Nets over the limits ----------------------------------------------------

# A data pin over ECO_DATA_SLEW or a register clock pin over ECO_CLOCK_SLEW at
# any corner names its net once.
set nets [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  set clock [get_property $pin is_register_clock]
  if {[get_property $pin is_clock] && !$clock} continue
  set limit [expr {$clock ? $::env(ECO_CLOCK_SLEW) : $::env(ECO_DATA_SLEW)}]
  if {$slew <= $limit} continue
  set net [get_full_name [get_nets -of_objects $pin]]
  dict set nets $net [expr {$clock ? "clock" : "data"}]
  puts [format "eco_slew: %s %.1f ps" [get_full_name $pin] $slew]
}

set file [open $::env(RESULTS_DIR)/5_6_slew.txt w]
dict for {net kind} $nets {
  puts $file [list $net $kind]
}
close $file
puts "eco_slew: [dict size $nets] nets to repair"
