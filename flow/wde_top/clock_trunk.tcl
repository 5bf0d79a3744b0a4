# ==============================================================================
# clock_trunk.tcl
# Clock spine over the lane column, taps and branches
# ==============================================================================

source $::env(TOP_FLOW)/fence_placement.tcl

# The platform prices clock wires at 51 ohm/um; the branches run on M5 and
# the trunk on M7.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set trunk_master  [$db findMaster BUFx16f_ASAP7_75t_L]
set lane_master   [$db findMaster BUFx4_ASAP7_75t_L]
set branch_master [$db findMaster BUFx12_ASAP7_75t_L]

# ---- Lanes and channels ------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane_(\d+)$} [$inst getName] -> index]} {
    lappend lanes [list [[$inst getBBox] yMin] $index $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]

set clock_net [[$block findBTerm clk] getNet]
lassign [[[lindex $lanes 0 2] findITerm clk] getAvgXY] found trunk_x

# Each lane's taps sit in the channel below it, the southern lane's in the
# south margin, right under the lane's clock pin.
set channel_y {}
set south [$core yMin]
foreach entry $lanes {
  lassign $entry lane_y index inst
  lappend channel_y [expr {($south + $lane_y) / 2}]
  set south [[$inst getBBox] yMax]
}

set west_x [[[lindex $lanes 0 2] getBBox] xMin]
set east_x [[[lindex $lanes 0 2] getBBox] xMax]

proc place_cell {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# ---- Register branches -------------------------------------------------------

# Every top register joins the branch of the nearest channel on its side of
# the lane column, west or east. The stream input and skid registers get
# branches of their own, which post_cts.tcl balances CLOCK_INPUT_ADVANCE
# ahead of the others.
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
  lassign [$iterm getAvgXY] found x y
  set side [expr {$x - $west_x < $east_x - $x ? "west" : "east"}]
  if {[string match {u_input.*} [string map {\\ ""} [[$iterm getInst] getName]]]} {
    set side input
  }
  set best 0
  for {set k 1} {$k < [llength $lanes]} {incr k} {
    if {abs($y - [lindex $channel_y $k]) < abs($y - [lindex $channel_y $best])} {
      set best $k
    }
  }
  dict lappend sinks ${side}_[lindex $lanes $best 1] $iterm
}

# ---- Feed, root and spine ----------------------------------------------------

# The clk pin feeds two roots in the channel nearest mid height, and each
# root drives a spine over its half of the column with a buffer in each
# channel. Every channel then sits three stages from the pin, so taps differ
# only by the spines' wire, and a chain that crosses channels meets little
# unshared clock.
set offset [expr {round(2.0 * $units)}]
set middle [expr {([lindex $channel_y 0] + [lindex $channel_y end]) / 2}]
set root_y [lindex $channel_y 0]
foreach y $channel_y {
  if {abs($y - $middle) < abs($root_y - $middle)} {
    set root_y $y
  }
}

set feed [odb::dbInst_create $block $trunk_master clock_feed]
[$feed findITerm A] connect $clock_net
set feed_net [new_net $block clock_feed]
[$feed findITerm Y] connect $feed_net
place_cell $feed [expr {$trunk_x - 8 * $offset}] [lindex $channel_y 0]

foreach half {south north} step {-4 -8} {
  set root [odb::dbInst_create $block $trunk_master clock_root_$half]
  [$root findITerm A] connect $feed_net
  set spine($half) [new_net $block clock_spine_$half]
  [$root findITerm Y] connect $spine($half)
  place_cell $root [expr {$trunk_x + $step * $offset}] $root_y
}

# ---- Channel buffers and taps ------------------------------------------------

set branch_nets {}
foreach entry $lanes y $channel_y {
  lassign $entry lane_y index lane

  set trunk [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  [$trunk findITerm A] connect $spine([expr {$y < $root_y ? "south" : "north"}])
  set channel_net [new_net $block clock_trunk_$index]
  [$trunk findITerm Y] connect $channel_net
  place_cell $trunk [expr {$trunk_x - 2 * $offset}] $y

  set tap [odb::dbInst_create $block $lane_master clock_lane_$index]
  set net [new_net $block clock_lane_$index]
  [$tap findITerm A] connect $channel_net
  [$tap findITerm Y] connect $net
  set pin [$lane findITerm clk]
  $pin disconnect
  $pin connect $net
  place_cell $tap $trunk_x $y

  foreach side {west input east} step {-6 -9 2} {
    if {![dict exists $sinks ${side}_$index]} continue
    set name clock_${side}_$index
    set branch [odb::dbInst_create $block $branch_master $name]
    set net [new_net $block $name]
    [$branch findITerm A] connect $channel_net
    [$branch findITerm Y] connect $net
    foreach iterm [dict get $sinks ${side}_$index] {
      $iterm disconnect
      $iterm connect $net
    }
    place_cell $branch [expr {$trunk_x + $step * $offset}] $y
    lappend branch_nets $name
    puts [format "clock_trunk: %-14s %5d registers" $name [llength [dict get $sinks ${side}_$index]]]
  }
}

# The tree builder buffers only the branch nets. Left to itself it would
# buffer the trunk again.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$branch_nets}"
