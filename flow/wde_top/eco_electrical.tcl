# ==============================================================================
# eco_electrical.tcl
# Slew repeaters and shift hold cells on the routed top
# ==============================================================================

# Extraction drops the router's patches from the session's database, so the
# first step (ECO_STEP list) only lists the fixes and the second (apply)
# makes them on a fresh copy.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set block   [ord::get_db_block]
set start   [clock seconds]
set listing $::env(RESULTS_DIR)/5_7_electrical.txt

if {$::env(ECO_STEP) eq "list"} {
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_7_electrical.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  # ---- Slew misses -----------------------------------------------------------

  # Any data pin over ECO_DATA_SLEW at any corner names its net.
  set slew_nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_DATA_SLEW)} continue
    if {[get_property $pin is_clock]} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    dict set slew_nets [get_full_name $net] 1
    puts [format "eco_electrical: slew %s %.1f ps" [get_full_name $pin] $slew]
  }

  # ---- Shift hold misses -----------------------------------------------------

  # Shift is timed with its own constraints, whose input delays count from
  # the port registers' mean clock arrival on the routed tree, as sign-off
  # counts them. A BUFx2 adds about 10 ps at the fast corner, and shift has
  # 10 ns for the added delay.
  read_sdc constraints/wde_top_shift.sdc
  set_propagated_clock [all_clocks]
  set hold_pins [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_HOLD_MARGIN)] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set need [expr {int(ceil(($::env(ECO_HOLD_MARGIN) - [get_property $path slack]) / 10.0))}]
    set name [get_full_name $pin]
    if {![dict exists $hold_pins $name] || [dict get $hold_pins $name] < $need} {
      dict set hold_pins $name $need
    }
    puts [format "eco_electrical: shift hold %s %.1f ps" $name [get_property $path slack]]
  }
  puts "eco_electrical: [dict size $slew_nets] slew nets, [dict size $hold_pins] shift hold pins"

  set file [open $listing w]
  foreach net [dict keys $slew_nets] {
    puts $file [list slew $net]
  }
  dict for {pin buffers} $hold_pins {
    puts $file [list hold $pin $buffers]
  }
  close $file
  exit
}

set slew_nets [dict create]
set hold_pins [dict create]
set file [open $listing]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "slew"} {
    dict set slew_nets [lindex $line 1] 1
  } else {
    dict set hold_pins [lindex $line 1] [lindex $line 2]
  }
}
close $file
source [file dirname [info script]]/../eco/held_route.tcl

# ---- Edits -------------------------------------------------------------------

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set hold_nets {}
dict for {name buffers} $hold_pins {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
                     [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  lappend hold_nets [$iterm getNet]
  for {set k 0} {$k < $buffers} {incr k} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -location $location \
      -buffer_name shift_hold -net_name shift_hold_net
  }
}

# Repair reaches only the listed nets and their cells: every other net and
# cell is held by dont_touch. Placement parasitics serve the new wires, so
# the wire length bound, not the slew estimate, decides most repeaters.
set_dont_touch [get_nets *]
set_dont_touch [get_cells *]
foreach name [dict keys $slew_nets] {
  set net [get_nets $name]
  unset_dont_touch $net
  unset_dont_touch [get_cells -of_objects [get_pins -of_objects $net]]
}
estimate_parasitics -placement
repair_design -max_wire_length $::env(ECO_WIRE_LENGTH) -slew_margin 20 -cap_margin 20
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]

# New and resized cells move in legalisation, the rest stay.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco_electrical: [llength $changed] new or resized cells"

set touched $hold_nets
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]

# ---- Route, fill -------------------------------------------------------------

held_route $block $touched $::env(REPORTS_DIR)/5_7_electrical_drc.rpt 1
puts "eco_electrical: routed after [expr {[clock seconds] - $start}] s"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_7_electrical.odb
