# ==============================================================================
# eco_hold.tcl
# Hold misses of the routed lane, listed for the ECO
# ==============================================================================

# Extraction in this session drops the router's patches, so this session
# only lists the fixes and apply_hold.tcl makes them on a fresh database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_5_hold.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# ---- Misses in both scan states ----------------------------------------------

# A BUFx2 adds about 10 ps at the fast corner. A fix needs the setup slack at
# its pin to carry the added delay at the slow corner, 40 ps a buffer.
set margin     $::env(ECO_HOLD_MARGIN)
set step       10.0

# An SRAM input's hold check comes from the macro's typical-only view, whose
# 50 ps hold time is the same at every corner. Sign-off saw such a pin 15 ps
# worse at FF than this session did (run 018: -5.1 ps on a value table's
# wd_in[16] after a fix to +10 ps), so SRAM inputs get ECO_SRAM_HOLD_MARGIN
# on top of the margin.
set sram_margin [expr {$margin + $::env(ECO_SRAM_HOLD_MARGIN)}]
proc pin_margin {pin} {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    return $::sram_margin
  }
  return $::margin
}
set setup_cost 40.0
set needs [dict create]
foreach scan {0 1} {
  set_case_analysis $scan [get_ports scan_en]
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $sram_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set name [get_full_name $pin]
    set need [expr {[pin_margin $pin] - [get_property $path slack]}]
    if {$need <= 0} continue
    if {![dict exists $needs $name] || [dict get $needs $name] < $need} {
      dict set needs $name $need
    }
  }
}

# Setup slack of every listed pin, one scan state at a time, since each
# change of the case analysis times the whole lane again.
set setups [dict create]
foreach scan {0 1} {
  set_case_analysis $scan [get_ports scan_en]
  dict for {name need} $needs {
    set slack [get_property [get_pins $name] slack_max]
    if {$slack eq ""} continue
    if {![dict exists $setups $name] || $slack < [dict get $setups $name]} {
      dict set setups $name $slack
    }
  }
}

set file [open $::env(RESULTS_DIR)/5_5_hold.txt w]
set fixed 0
set skipped 0
dict for {name need} $needs {
  set buffers [expr {int(ceil($need / $step))}]
  set setup [expr {[dict exists $setups $name] ? [dict get $setups $name] : 1e9}]
  if {$setup < $buffers * $setup_cost} {
    puts [format "eco_hold: %s needs %.1f ps, setup slack %.1f ps too small" $name $need $setup]
    incr skipped
    continue
  }
  puts $file [list $name $buffers]
  incr fixed
}
close $file
puts "eco_hold: $fixed pins to fix, $skipped left for lack of setup slack"
