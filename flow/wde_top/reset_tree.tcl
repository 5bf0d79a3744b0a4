# ==============================================================================
# reset_tree.tcl
# rst_n spine up the east gap to the lanes' load gates
# ==============================================================================

# The raw rst_n pin gates the load of every east port register within its
# 550 ps budget. Placement buffers the net as one slow chain, so it is rebuilt
# here: a buffer at the pin, then a spine north through the east gap with a
# node in every second channel, each node feeding a drop buffer in the east
# fence of the two lanes beside it, and the fanout behind each drop is split
# into clusters. The ready and status registers take a branch of their own.
set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

set spine_master  [$db findMaster BUFx12f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx4f_ASAP7_75t_L]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc place_at {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

proc add_buffer {block master name input x y} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $net
  place_at $inst $x $y
  return $net
}

# ---- Loads of the present net ------------------------------------------------

set port_net [[$block findBTerm rst_n] getNet]
set loads {}
set buffers {}
set pending [list $port_net]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend loads $iterm
    }
  }
}

foreach iterm $loads {
  $iterm disconnect
}
foreach inst $buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

set lane_loads [dict create]
set other_loads {}
foreach iterm $loads {
  set group [[$iterm getInst] getGroup]
  if {$group ne "NULL" && [regexp {^east_(\d+)$} [$group getName] -> lane]} {
    dict lappend lane_loads $lane $iterm
  } else {
    lappend other_loads $iterm
  }
}

# ---- Pin buffer and branch ---------------------------------------------------

set pin_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root    [add_buffer $block $spine_master reset_root $port_net $pin_x [$pin_box yMin]]

# The reset registers move beside the pin, the south-edge registers of the
# plan, so that their own reset_top_n takes the long way within a full cycle.
set branch [add_buffer $block $branch_master reset_branch $root $pin_x [$pin_box yMin]]
foreach iterm $other_loads {
  set inst [$iterm getInst]
  if {[string match u_reset.* [$inst getName]]} {
    $iterm connect $root
    place_at $inst $pin_x [$pin_box yMax]
  } else {
    $iterm connect $branch
  }
}

# ---- Spine -------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane_(\d+)$} [$inst getName] -> index]} {
    lappend lanes [list $index [$inst getBBox]]
  }
}
set lanes [lsort -integer -index 0 -decreasing $lanes]

set east_fence [lindex [[$block findRegion east_0] getBoundaries] 0]
set spine_x [expr {([[lindex $lanes 0 1] xMax] + [$east_fence xMin]) / 2}]

# Nodes sit in the channel between lanes 7 and 6, 5 and 4, and so on.
set upstream $root
foreach {south north} $lanes {
  lassign $south south_lane south_box
  lassign $north north_lane north_box
  set y [expr {([$south_box yMax] + [$north_box yMin]) / 2}]
  set node [add_buffer $block $spine_master reset_spine_$north_lane $upstream $spine_x $y]
  foreach lane [list $south_lane $north_lane] {
    if {![dict exists $lane_loads $lane]} continue
    set lane_box [lindex [[$block findRegion east_$lane] getBoundaries] 0]
    set drop [add_buffer $block $branch_master reset_drop_$lane $node \
      [expr {([$lane_box xMin] + [$lane_box xMax]) / 2}] [expr {([$lane_box yMin] + [$lane_box yMax]) / 2}]]
    [$block findGroup east_$lane] addInst [$block findInst reset_drop_$lane]
    foreach iterm [dict get $lane_loads $lane] {
      $iterm connect $drop
    }
    puts [format "reset_tree: lane %d, %d loads behind a drop at %.2f um" $lane \
      [llength [dict get $lane_loads $lane]] [expr {double($y) / $units}]]
  }
  set upstream $node
}
puts "reset_tree: [llength $buffers] placement buffers removed, [llength $other_loads] loads on the branch"

# ---- Load enables ------------------------------------------------------------

# Behind each drop, the lane's load enable reaches all 277 registers of its
# fence. Repair would chain buffers through the fence, so the loads are
# split by height into clusters of 32 at most, each behind a buffer of its own.
proc split_fanout {block master net name group} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
  }
  if {[llength $loads] <= 32} {
    return 0
  }
  set loads    [lsort -integer -index 0 $loads]
  set clusters [expr {([llength $loads] + 31) / 32}]
  set size     [expr {([llength $loads] + $clusters - 1) / $clusters}]
  for {set k 0} {$k < $clusters} {incr k} {
    set members [lrange $loads [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member y x iterm
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
    }
    set count [llength $members]
    set cluster_net [add_buffer $block $master ${name}_$k $net \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    $group addInst [$block findInst ${name}_$k]
    foreach member $members {
      [lindex $member 2] connect $cluster_net
    }
  }
  return $clusters
}

foreach entry $lanes {
  set lane  [lindex $entry 0]
  set group [$block findGroup east_$lane]
  set drop  [[[$block findInst reset_drop_$lane] findITerm Y] getNet]
  set clusters [split_fanout $block $branch_master $drop reset_cluster_$lane $group]
  set gates 0
  foreach iterm [$drop getITerms] {
    if {![$iterm isInputSignal]} continue
    set gate [$iterm getInst]
    if {[string match reset_cluster_* [$gate getName]]} continue
    foreach output [$gate getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      incr clusters [split_fanout $block $branch_master [$output getNet] load_cluster_${lane}_$gates $group]
      incr gates
    }
  }
  puts "reset_tree: lane $lane, $clusters load clusters"
}
global_connect
