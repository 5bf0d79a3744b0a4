# ==============================================================================
# clock_balance.tcl
# Clock branch balancing and slew repair after the tree
# ==============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set ::delay_cell      BUFx2_ASAP7_75t_L
set ::long_delay_cell HB4xp67_ASAP7_75t_L
set ::delay_step      [dict create $::delay_cell 20.0 $::long_delay_cell 55.0]
set branch_cell   BUFx12_ASAP7_75t_L
set slew_limit    $::env(CLOCK_SLEW_LIMIT)
set ::tolerance   $::env(CLOCK_BALANCE_TOLERANCE)

# ---- Tree queries ------------------------------------------------------------

proc sink_pin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [$inst findITerm clk]
  }
  if {[string match SDFH* [$master getName]] || [string match DFFH* [$master getName]]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc gate_pin {inst} {
  return [$inst findITerm CLK]
}

# Clock nets from the port down to the sinks, through buffers and gates
proc clock_nets {block} {
  set nets {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[sink_pin $inst] ne "NULL"} continue
      if {[is_gate $inst] && [$iterm getMTerm] ne [[gate_pin $inst] getMTerm]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc location {iterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Delay cells go in front of an entry pin, or come out again, by their
# typical delay at the slow corner. Arrivals are read again only between
# passes, because every insertion invalidates the whole timing graph.
proc delay_branch {entry gap} {
  set added 0
  while {$gap < -$::tolerance} {
    set driver [net_driver [$entry getNet]]
    if {$driver eq "NULL" || ![string match clock_delay* [$driver getName]]} break
    set gap [expr {$gap + [dict get $::delay_step [[$driver getMaster] getName]]}]
    remove_buffers [$driver getName]
    incr added -1
  }
  while {$gap > $::tolerance && $added < 10} {
    set cell $::delay_cell
    if {$gap > 70.0} {
      set cell $::long_delay_cell
    }
    set step [dict get $::delay_step $cell]
    if {$gap < 0.6 * $step} break
    insert_buffer -buffer_cell $cell -load_pins [sta_pin $entry] \
      -location [location $entry] -buffer_name clock_delay -net_name clock_delay_net
    set gap [expr {$gap - $step}]
    incr added
  }
  return $added
}

proc tree_summary {label} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach inst [$block getInsts] {
    set pin [sink_pin $inst]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lappend arrivals [arrival $pin]
  }
  set arrivals [lsort -real $arrivals]
  set slews {}
  foreach net [clock_nets $block] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend slews [get_property [sta_pin $iterm] slew_max]
      }
    }
  }
  set slews [lsort -real $slews]
  puts [format "clock_balance: %-10s sinks %d arrival %.1f to %.1f ps, slew max %.1f ps" \
    $label [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [lindex $slews end]]
}

# ---- Builder delay buffers and dummy loads out -------------------------------

# Branches are balanced here on measured arrivals instead.
set balance_cells {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend balance_cells [$inst getName]
  }
}
if {[llength $balance_cells]} {
  remove_buffers {*}$balance_cells
}
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}
estimate_parasitics -placement
tree_summary builder

# ---- SRAM clock buffers ------------------------------------------------------

# An SRAM clock pin loads 25 fF, so each SRAM gets its own buffer beside it,
# driven from the parent of the nearest register's leaf.
foreach entry $::sram_clocks {
  lassign $entry name registers
  set inst [$block findInst $name]
  set pin  [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach register $registers {
    set flop [$block findInst $register]
    lassign [[$flop findITerm CLK] getAvgXY] found fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  set parent $leaf
  set driver [net_driver $leaf]
  if {$driver ne "NULL" && ![is_gate $driver]} {
    set parent [[input_pin $driver] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_cell] ${name}_clkbuf]
  $buffer setLocation [expr {$x - 2 * $units}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "clock_balance: %s from %s, %.1f um from %s" $name [$parent getName] \
    [expr {double($best_distance) / $units}] [$best getName]]
}
estimate_parasitics -placement

# ---- Slew repair -------------------------------------------------------------

# Drivers of clock nets with a load over the limit are upsized once. The
# loads of a net still over it are then regrouped under new buffers, one for
# each 30 um of the strip, so that the whole net moves by one stage.
set upsize {
  ICGx1_ASAP7_75t_L  ICGx3_ASAP7_75t_L
  ICGx2_ASAP7_75t_L  ICGx4_ASAP7_75t_L
  BUFx4_ASAP7_75t_L  BUFx12_ASAP7_75t_L
  BUFx8_ASAP7_75t_L  BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}
set upsized 0
foreach net [clock_nets $block] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![dict exists $upsize [[$driver getMaster] getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [get_property [sta_pin $iterm] slew_max] > $slew_limit} {
      $driver swapMaster [[ord::get_db] findMaster [dict get $upsize [[$driver getMaster] getName]]]
      incr upsized
      break
    }
  }
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length 80
estimate_parasitics -placement

set split 0
foreach net [clock_nets $block] {
  set over 0
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[get_property [sta_pin $iterm] slew_max] > $slew_limit} {
      set over 1
    }
    lappend far [list [lindex [location $iterm] 0] $iterm]
  }
  if {!$over} continue
  set clusters {}
  set cluster {}
  foreach item [lsort -real -index 0 $far] {
    if {[llength $cluster] && [lindex $item 0] - [lindex $cluster 0 0] > 30.0} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $item
  }
  lappend clusters $cluster
  foreach cluster $clusters {
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach item $cluster {
      lassign [location [lindex $item 1]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins [sta_pin [lindex $item 1]]
    }
    insert_buffer -buffer_cell $branch_cell -net [$net getName] -load_pins $pins \
      -location [list [expr {$sx / [llength $cluster]}] [expr {$sy / [llength $cluster]}]] \
      -buffer_name clock_split -net_name clock_split_net
    incr split
  }
}
puts "clock_balance: $upsized drivers upsized, $split buffers added for slew"
estimate_parasitics -placement
tree_summary slew

# ---- Branches ----------------------------------------------------------------

# A branch is a clock gate with every sink below it, or a leaf buffer of the
# free tree, and its entry is the gate's clock pin or the buffer's input.
set members [dict create]
foreach inst [$block getInsts] {
  set pin [sink_pin $inst]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set driver [net_driver [$pin getNet]]
  set entry [input_pin $driver]
  set walk $driver
  while {$walk ne "NULL"} {
    if {[is_gate $walk]} {
      set entry [gate_pin $walk]
      break
    }
    set walk [net_driver [[input_pin $walk] getNet]]
  }
  dict lappend members $entry $pin
}

# Leaves inside a gated branch are first evened out among themselves, up to
# the ninetieth percentile, so that one stray leaf does not delay them all.
set leaf_entries [dict create]
dict for {entry sinks} $members {
  if {![is_gate [$entry getInst]]} continue
  set leaves [dict create]
  foreach pin $sinks {
    set driver [net_driver [$pin getNet]]
    if {![is_gate $driver]} {
      dict lappend leaves [input_pin $driver] $pin
    }
  }
  if {[dict size $leaves] > 1} {
    dict set leaf_entries $entry $leaves
  }
}
foreach pass {1 2} {
  set gaps {}
  dict for {entry leaves} $leaf_entries {
    set leaf_means {}
    dict for {leaf pins} $leaves {
      lappend leaf_means [mean_arrival $pins]
    }
    set sorted [lsort -real $leaf_means]
    set latest [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
    foreach leaf [dict keys $leaves] mean $leaf_means {
      lappend gaps $leaf [expr {$latest - $mean}]
    }
  }
  set added 0
  foreach {leaf gap} $gaps {
    incr added [delay_branch $leaf $gap]
  }
  estimate_parasitics -placement
  puts "clock_balance: pass $pass, $added delay cells inside gated branches"
}

set means {}
dict for {entry sinks} $members {
  lappend means [mean_arrival $sinks]
}
set target [tcl::mathfunc::max {*}$means]
puts [format "clock_balance: %d branches, means %.1f to %.1f ps" \
  [dict size $members] [tcl::mathfunc::min {*}$means] $target]
foreach {entry sinks} $members mean $means {
  if {$mean > $target - 25.0} {
    puts [format "clock_balance: late branch %s, %d sinks, %.1f ps" \
      [[$entry getInst] getName] [llength $sinks] $mean]
  }
}

# Every branch is delayed to the latest one.
foreach pass {1 2 3} {
  set gaps {}
  dict for {entry sinks} $members {
    lappend gaps $entry [expr {$target - [mean_arrival $sinks]}]
  }
  set added 0
  foreach {entry gap} $gaps {
    incr added [delay_branch $entry $gap]
  }
  estimate_parasitics -placement
  puts "clock_balance: pass $pass, $added delay cells added"
}

# ---- Legal placement ---------------------------------------------------------

detailed_placement
global_connect
estimate_parasitics -placement
tree_summary balanced
