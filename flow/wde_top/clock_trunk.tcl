# ==============================================================================
# clock_trunk.tcl
# Clock trunk over the lane column, taps and branches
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
# the lane column, west or east.
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
  lassign [$iterm getAvgXY] found x y
  set side [expr {$x - $west_x < $east_x - $x ? "west" : "east"}]
  set best 0
  for {set k 1} {$k < [llength $lanes]} {incr k} {
    if {abs($y - [lindex $channel_y $k]) < abs($y - [lindex $channel_y $best])} {
      set best $k
    }
  }
  dict lappend sinks ${side}_[lindex $lanes $best 1] $iterm
}

# ---- Trunk and taps ----------------------------------------------------------

set offset [expr {round(2.0 * $units)}]
set feed   $clock_net
set branch_nets {}
foreach entry $lanes y $channel_y {
  lassign $entry lane_y index lane

  set trunk [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  [$trunk findITerm A] connect $feed
  set feed [new_net $block clock_trunk_$index]
  [$trunk findITerm Y] connect $feed
  place_cell $trunk [expr {$trunk_x - 2 * $offset}] $y

  set tap [odb::dbInst_create $block $lane_master clock_lane_$index]
  set net [new_net $block clock_lane_$index]
  [$tap findITerm A] connect $feed
  [$tap findITerm Y] connect $net
  set pin [$lane findITerm clk]
  $pin disconnect
  $pin connect $net
  place_cell $tap $trunk_x $y

  foreach side {west east} step {-4 2} {
    if {![dict exists $sinks ${side}_$index]} continue
    set name clock_${side}_$index
    set root [odb::dbInst_create $block $branch_master $name]
    set net [new_net $block $name]
    [$root findITerm A] connect $feed
    [$root findITerm Y] connect $net
    foreach iterm [dict get $sinks ${side}_$index] {
      $iterm disconnect
      $iterm connect $net
    }
    place_cell $root [expr {$trunk_x + $step * $offset}] $y
    lappend branch_nets $name
    puts [format "clock_trunk: %-14s %5d registers" $name [llength [dict get $sinks ${side}_$index]]]
  }
}

# The tree builder buffers only the branch nets. Left to itself it would
# buffer the trunk again.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$branch_nets}"
