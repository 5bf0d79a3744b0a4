# ==============================================================================
# eco_clock_list.tcl
# Clock nets still over the clock slew limit after the slew ECO
# ==============================================================================

# The slew ECO gives an over-limit clock leaf the next stronger driver. Where
# a pin stays over the limit the leaf's wire is at fault: in run 032 the
# detailed router took the leaf of spare_98_flop 38 um north and back (109 um
# of M2 to M5 for a net of 25 um across), and the sign-off read 74.5 ps at TT
# there after the stronger driver, 21.7 ps at the leaf's other pins. This
# session lists such nets by their database names, and lane_route.tcl routes
# them again among the held wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_7_clock.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set nets [dict create]
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  if {![get_property $pin is_register_clock]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW)} continue
  set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set nets [$db_net getName] 1
  incr pins
  puts [format "eco_clock: %s %.1f ps on %s" [get_full_name $pin] $slew [$db_net getName]]
}

set file [open $::env(RESULTS_DIR)/5_7_clock_nets.txt w]
foreach name [dict keys $nets] {
  puts $file "net $name"
}
close $file
puts "eco_clock: $pins clock pins over $::env(ECO_CLOCK_SLEW) ps on [dict size $nets] nets to route again"
