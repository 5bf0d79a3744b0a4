# ==============================================================================
# scan_reorder.tcl
# Scan chains ordered by clock leaf once the tree is built
# ==============================================================================

# The chains were stitched by location before the tree existed. On an
# ungated tree every flop then hops to a neighbour on another leaf, so each
# shift path carries the unshared part of two leaves, with its on-chip
# variation, and needs hold buffers. Here each chain keeps its flops, its
# first and its last flop, and orders the rest so that the flops of one
# leaf net follow each other, leaves in the order of their mean position in
# the old chain. Only SI pins move to other nets; no cell moves. The chain
# report (scan_chains.txt) is written again in the new order, and the old
# one is kept as scan_chains_placed.txt.

set block  [ord::get_db_block]
set report $::env(REPORTS_DIR)/scan_chains.txt
if {![file exists $report]} {
  utl::error FLW 941 "scan_reorder: no chain report $report"
}
file copy -force $report $::env(REPORTS_DIR)/scan_chains_placed.txt

# ---- Chains as placed --------------------------------------------------------

set chains [dict create]
set channel [open $report]
while {[gets $channel line] >= 0} {
  # Names keep their escapes, so the line is split, not read as a list.
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3} {
    utl::error FLW 942 "scan_reorder: unparsed line '$line'"
  }
  lassign $fields chain position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 943 "scan_reorder: no flop $name"
  }
  dict set chains $chain $position $inst
}
close $channel

proc leaf_name {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc leaf_hops {order} {
  set hops 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[leaf_name [lindex $order $i]] ne [leaf_name [lindex $order [expr {$i - 1}]]]} {
      incr hops
    }
  }
  return $hops
}

# Middle flops grouped by leaf, leaves by mean rank in the old order
proc by_leaf {order} {
  set members [dict create]
  set rank [dict create]
  set index 0
  foreach inst $order {
    set name [leaf_name $inst]
    dict lappend members $name $inst
    dict incr rank $name $index
    incr index
  }
  set keyed {}
  dict for {name insts} $members {
    lappend keyed [list [expr {double([dict get $rank $name]) / [llength $insts]}] $name]
  }
  set result {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend result {*}[dict get $members [lindex $entry 1]]
  }
  return $result
}

# A buffer left with no load after the move goes, and so does its net.
proc drop_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} return
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  drop_unloaded $input
}

# ---- New order ---------------------------------------------------------------

set output [open $report w]
set before_total 0
set after_total 0
set dropped_nets {}
foreach chain [lsort -integer [dict keys $chains]] {
  set positions [dict get $chains $chain]
  set order [lmap position [lsort -integer [dict keys $positions]] {dict get $positions $position}]
  set count [llength $order]
  set before [leaf_hops $order]
  if {$count > 3} {
    set order [concat [list [lindex $order 0]] [by_leaf [lrange $order 1 end-1]] [list [lindex $order end]]]
  }
  set after [leaf_hops $order]
  incr before_total $before
  incr after_total $after

  # Each SI from the middle on moves to its new predecessor's QN net.
  for {set i 1} {$i < $count} {incr i} {
    set previous [lindex $order [expr {$i - 1}]]
    set inst     [lindex $order $i]
    set qn [[$previous findITerm QN] getNet]
    if {$qn eq "NULL"} {
      set qn [odb::dbNet_create $block scan_leaf_${chain}_$i]
      [$previous findITerm QN] connect $qn
    }
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $qn} {
      $si disconnect
      $si connect $qn
      if {$old ne "NULL"} {
        lappend dropped_nets [$old getName]
      }
    }
  }
  set position 0
  foreach inst $order {
    puts $output "$chain $position [$inst getName]"
    incr position
  }
  puts [format "scan_reorder: chain %2d, %3d flops, leaf hops %3d -> %3d" $chain $count $before $after]
}
close $output

foreach name [lsort -unique $dropped_nets] {
  drop_unloaded [$block findNet $name]
}
puts "scan_reorder: leaf hops $before_total -> $after_total"
