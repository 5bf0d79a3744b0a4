# ==============================================================================
# eco_vt_swap.tcl
# Threshold voltage swaps on the routed database
# ==============================================================================

# An SLVT cell has the layout and pins of its LVT twin, so swapping between
# them moves no cell and keeps every wire. Setup, data slew and clock slew
# are repaired so on the extracted parasitics.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]

# ---- Parasitics of the routed wires ------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_vt_swap.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_case_analysis 0 [get_ports scan_en]

proc eco_figures {label} {
  puts "vt swap $label"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
eco_figures before

# ---- Swaps -------------------------------------------------------------------

set db [ord::get_db]
set swaps {}
proc swap_to_slvt {cell} {
  global db
  set inst [sta::sta_to_db_inst $cell]
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return 0
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return 0
  }
  replace_cell $cell ${base}_ASAP7_75t_SL
  lappend ::swaps [list [$inst getName] ${base}_ASAP7_75t_SL]
  return 1
}

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}

# Drivers of data nets over the slew limit, and leaf drivers of register
# clock pins over the clock slew limit
proc slew_violators {limit clock_only} {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    if {$clock_only} {
      if {![get_property $pin is_register_clock]} continue
    } elseif {[get_property $pin is_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    lappend pins [get_full_name $pin]
  }
  return $pins
}

set swapped 0
foreach pass {1 2} {
  foreach pin [slew_violators $::env(ECO_DATA_SLEW) 0] {
    set cell [driver_of $pin]
    if {$cell ne ""} {
      incr swapped [swap_to_slvt $cell]
    }
  }
}
puts "vt swap: $swapped drivers of data nets over $::env(ECO_DATA_SLEW) ps"

set swapped 0
foreach pin [slew_violators $::env(ECO_CLOCK_SLEW) 1] {
  set cell [driver_of $pin]
  if {$cell ne ""} {
    incr swapped [swap_to_slvt $cell]
  }
}
puts "vt swap: $swapped clock drivers of pins over $::env(ECO_CLOCK_SLEW) ps"

# The resizer crashes on extracted parasitics here (signal 11), so the
# cells of each failing path are swapped directly, worst paths first.
set swapped 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
              -slack_max [expr {$::env(ECO_SETUP_MARGIN)}]]
  if {![llength $ends]} break
  set round_swaps 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      # A top-level port has no cell to swap, and the property lookup of
      # its pin ends the session with signal 11 (run 039: s_axis_tdest[1],
      # the start of the top's ready cone paths).
      if {[$pin is_top_level_port]} continue
      if {[get_property $pin is_clock]} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      incr round_swaps [swap_to_slvt $cell]
    }
  }
  incr swapped $round_swaps
  puts "vt swap: round $round, [llength $ends] paths, $round_swaps cells"
  report_worst_slack -max -digits 1
  if {!$round_swaps} break
}
puts "vt swap: $swapped cells on failing paths"
eco_figures after

# ---- Result ------------------------------------------------------------------

# Extraction drops the router's patches from the database, so the swaps are
# written out and applied to the routed database in a session of their own.
set out [open $::env(RESULTS_DIR)/5_4_vt_swap.txt w]
foreach swap $swaps {
  puts $out $swap
}
close $out
puts "vt swap: [llength $swaps] swaps written"
