# ==============================================================================
# reset_tree.tcl
# Reset registers, reset nets and fanout trees
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set cluster_master [$db findMaster BUFx4f_ASAP7_75t_L]

# ---- Reset registers ---------------------------------------------------------

# The reset registers sit on the south rows near the middle of the die,
# where pins.tcl fixed them. Their output nets have the whole cycle to reach
# the west column and the east strip.
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set reset_registers {}
foreach inst [$block getInsts] {
  if {[string match u_reset.* [$inst getName]]} {
    lappend reset_registers $inst
  }
}

# ---- Reset distribution ------------------------------------------------------

# Inverters and buffers right behind a reset register leave their fence and
# join the register, so that the reset nets start at the south edge.
set reset_nets {}
foreach register $reset_registers {
  set box [$register getBBox]
  set queue [list [[$register findITerm QN] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend reset_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} continue
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      $inst setLocation [$box xMax] [$box yMin]
      $inst setPlacementStatus PLACED
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}

# Left to repair, a net with hundreds of loads became one chain of buffers
# through its fence and up the east strip, 15 or more stages deep. The loads
# of a large net in each fence are put behind buffers in clusters of 32,
# level by level, and the reset nets also get one buffer for each fence, so
# that repair buffers a net of a few dozen far loads.
set fence_master [$db findMaster BUFx6f_ASAP7_75t_L]

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc drive_loads {block master net iterms name group} {
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[centre $iterms]
  $buffer setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  return $buffer
}

# Loads behind clusters of 32 by height, level by level; the pins left on
# the net are returned.
proc cluster_loads {block master net iterms name group} {
  set level 0
  while {[llength $iterms] > 32} {
    set loads {}
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {[$box yMin] + [$box yMax]}] [expr {[$box xMin] + [$box xMax]}] $iterm]
    }
    set loads    [lsort -integer -index 1 $loads]
    set loads    [lsort -integer -index 0 $loads]
    set clusters [expr {([llength $loads] + 31) / 32}]
    set size     [expr {([llength $loads] + $clusters - 1) / $clusters}]
    set iterms {}
    for {set k 0} {$k < $clusters} {incr k} {
      set members {}
      foreach load [lrange $loads [expr {$k * $size}] [expr {($k + 1) * $size - 1}]] {
        lappend members [lindex $load 2]
      }
      set buffer [drive_loads $block $master $net $members ${name}_${level}_$k $group]
      lappend iterms [$buffer findITerm A]
    }
    incr level
  }
  return $iterms
}

proc fence_loads {net} {
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend loads [[$iterm getInst] getGroup] $iterm
    }
  }
  return $loads
}

set index 0
foreach net $reset_nets {
  set buffers 0
  set free 0
  dict for {group iterms} [fence_loads $net] {
    if {$group eq "NULL"} {
      incr free [llength $iterms]
      continue
    }
    if {[llength $iterms] < 4} continue
    set name reset_fence_$index
    incr index
    set inputs [cluster_loads $block $cluster_master $net $iterms $name $group]
    drive_loads $block $fence_master $net $inputs $name $group
    incr buffers
  }
  puts "reset_tree: [$net getName] drives $buffers fence buffers and $free other loads"
}

# ---- Fanout trees ------------------------------------------------------------

# Clock nets are left to the tree builder, and loads outside the fences (the
# spares, scattered over the die) to repair.
set clock_net [[$block findBTerm clk] getNet]
set split 0
set added 0
foreach net [$block getNets] {
  if {[$net isSpecial] || $net eq $clock_net || [lsearch -exact $reset_nets $net] >= 0} continue
  if {[llength [$net getITerms]] <= 33} continue
  dict for {group iterms} [fence_loads $net] {
    if {$group eq "NULL" || [llength $iterms] <= 32} continue
    set before [llength [$block getInsts]]
    cluster_loads $block $cluster_master $net $iterms fanout_$split $group
    incr added [expr {[llength [$block getInsts]] - $before}]
    incr split
  }
}
puts "reset_tree: $split fence loads of large nets behind $added cluster buffers"
global_connect
