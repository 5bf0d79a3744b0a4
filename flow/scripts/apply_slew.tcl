# ==============================================================================
# apply_slew.tcl
# Slew repeaters and stronger leaf drivers on the routed lane
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_detailed_route.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

remove_fillers
global_route -start_incremental

# ---- Repeaters and leaf drivers ----------------------------------------------

# The loads beyond half the net's reach from its driver move behind a
# repeater halfway out, which roughly halves each wire and quarters its slew.
# A clock leaf gets the next stronger driver of its family instead, so that
# its sinks keep their order of arrival.
set stronger {}
foreach flavour {L SL} {
  foreach {from to} {BUFx2 BUFx4 BUFx4 BUFx8 BUFx8 BUFx12 BUFx12 BUFx16f BUFx16f BUFx24} {
    dict set stronger ${from}_ASAP7_75t_$flavour ${to}_ASAP7_75t_$flavour
  }
}
set touched {}
set repeaters 0
set resized {}
set file [open $::env(RESULTS_DIR)/5_6_slew.txt]
while {[gets $file line] >= 0} {
  lassign $line name kind
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    utl::error FLW 981 "no net $name"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "apply_slew: $name is driven by a port, left alone"
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  lappend touched $net
  if {$kind eq "clock"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $stronger $master]} {
      puts "apply_slew: no stronger twin of $master on $name"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    lappend resized $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend touched [$iterm getNet]
      }
    }
    continue
  }
  set loads {}
  set reach 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend loads [list $distance $iterm $x $y]
    set reach [expr {max($reach, $distance)}]
  }
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign $load distance iterm x y
    if {$distance > $reach / 2} {
      lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set x [expr {($dx + $sum_x / [llength $far]) / 2.0 / $units}]
  set y [expr {($dy + $sum_y / [llength $far]) / 2.0 / $units}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $far -location [list $x $y] \
    -buffer_name slew_eco -net_name slew_eco_net
  incr repeaters
}
close $file
puts "apply_slew: $repeaters repeaters, [llength $resized] stronger leaf drivers"

# Only the new and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  if {[string match slew_eco* [$inst getName]] || [lsearch -exact $resized $inst] >= 0} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net whose pins were added or moved loses its wires.
foreach inst [$block getInsts] {
  if {![string match slew_eco* [$inst getName]]} continue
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
puts "apply_slew: wires of $destroyed nets destroyed"
global_connect
global_route -end_incremental

# ---- Route, fill -------------------------------------------------------------

set_propagated_clock [all_clocks]
eco_detailed_route [ord::get_db_block] $::env(REPORTS_DIR)/5_6_slew_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_6_slew.odb
