# ==============================================================================
# reset_tree.tcl
# Reset registers at the pin, east load enables in clusters
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set cluster_master [$db findMaster BUFx4f_ASAP7_75t_L]

# ---- Reset registers ---------------------------------------------------------

# The reset registers sit at the south edge beside rst_n. The pin's net stays
# short, and their output reset_top_n has a full cycle to cross the die.
set pin_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
foreach inst [$block getInsts] {
  if {![string match u_reset.* [$inst getName]]} continue
  $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMax]
  $inst setPlacementStatus PLACED
}

# ---- Load enables ------------------------------------------------------------

# In each east fence the load enable reaches 277 registers, two pins each.
# Repair would chain buffers through the fence, so every net there with more
# than 32 loads is split by height into clusters, each behind a buffer of its
# own.
proc split_fanout {block master net name group} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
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
    set count  [llength $members]
    set buffer [odb::dbInst_create $block $master ${name}_$k]
    [$buffer findITerm A] connect $net
    set cluster_net [odb::dbNet_create $block ${name}_$k]
    [$buffer findITerm Y] connect $cluster_net
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    $group addInst $buffer
    foreach member $members {
      [lindex $member 2] connect $cluster_net
    }
  }
  return $clusters
}

foreach group [$block getGroups] {
  if {![regexp {^east_(\d+)$} [$group getName] -> lane]} continue
  set nets {}
  foreach inst [$group getInsts] {
    if {[[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set loads 0
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 32} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set clusters 0
  set index 0
  foreach net $nets {
    incr clusters [split_fanout $block $cluster_master $net load_cluster_${lane}_$index $group]
    incr index
  }
  puts "reset_tree: lane $lane, [llength $nets] load enables in $clusters clusters"
}
global_connect
