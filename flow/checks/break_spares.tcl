# ==============================================================================
# break_spares.tcl
# Copy of a level with faulty spares for the check
# ==============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set tree  $::env(CHECK_TREE)

foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> set_index kind]} {
    set member($set_index,$kind) $inst
    lappend set_indices $set_index
  }
}
set set_indices [lsort -integer -unique $set_indices]

# ---- Area and reach ----------------------------------------------------------

# Unconnected cells worth three times the cell area, as if the level had
# grown without more spares
set master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![$cell isBlock] && [$cell getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$cell getWidth]) * [$cell getHeight]}]
  }
}
set added [expr {int(ceil(3.0 * $cell_area / ([$master getWidth] * [$master getHeight])))}]
for {set i 0} {$i < $added} {incr i} {
  set inst [odb::dbInst_create $block $master break_cell_$i]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}

# Every XOR2 in the west half removed, which leaves points out of reach.
# Spare gates are dont_touch, which the removal lifts first.
set middle  [expr {([$core xMin] + [$core xMax]) / 2}]
set removed 0
foreach set_index $set_indices {
  if {![info exists member($set_index,xor)]} continue
  if {[[$member($set_index,xor) getBBox] xMax] < $middle} {
    set inst $member($set_index,xor)
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}

# ---- Clock and chain ---------------------------------------------------------

# Before the tree a flop's clock goes to its tie net, after it to the clock
# port itself, away from any leaf.
set flops {}
foreach set_index $set_indices {
  if {[info exists member($set_index,flop)]} {
    lappend flops $member($set_index,flop)
  }
}
set clock_flop [lindex $flops 0]
set chain_flop [lindex $flops 1]

set clock_pin [$clock_flop findITerm CLK]
$clock_pin disconnect
if {$tree} {
  $clock_pin connect [[$block findBTerm $::env(CHECK_CLOCK)] getNet]
} else {
  $clock_pin connect [[$clock_flop findITerm D] getNet]
}

set scan_pin [$chain_flop findITerm SI]
$scan_pin disconnect
$scan_pin connect [[$chain_flop findITerm D] getNet]

puts "break_spares: $added cells added, $removed XOR2 spares removed, [$clock_flop getName] off the clock,\
  [$chain_flop getName] off its chain"

write_db $::env(BROKEN_ODB)
