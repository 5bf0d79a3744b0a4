# ==============================================================================
# apply_hold.tcl
# Hold buffers placed and routed on the routed lane
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_detailed_route.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---- Buffers in front of each listed pin -------------------------------------

remove_fillers
global_route -start_incremental

set touched {}
set count 0
set file [open $::env(RESULTS_DIR)/5_5_hold.txt]
while {[gets $file line] >= 0} {
  lassign $line name buffers
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  lappend touched [$iterm getNet]
  for {set k 0} {$k < $buffers} {incr k} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -location $location \
      -buffer_name hold_eco -net_name hold_eco_net
    incr count
  }
  lappend touched [$iterm getNet]
}
close $file
puts "apply_hold: $count buffers"

# Only the new buffers move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  if {[string match hold_eco* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net whose pins were added or moved loses its wires.
foreach inst [$block getInsts] {
  if {![string match hold_eco* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}
set destroyed 0
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "apply_hold: wires of $destroyed nets destroyed"
global_connect
global_route -end_incremental

# ---- Route, fill -------------------------------------------------------------

set_propagated_clock [all_clocks]
eco_detailed_route [ord::get_db_block] $::env(REPORTS_DIR)/5_5_hold_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_5_hold.odb
