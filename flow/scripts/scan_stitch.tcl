# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ==============================================================================

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set limit  $::env(SCAN_CHAIN_LIMIT)

# ---- Scan flops --------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set length [expr {([llength $flops] + $chains - 1) / $chains}]
if {$length > $limit} {
  utl::error FLW 931 "[llength $flops] scan flops need chains of $length, over $limit"
}

# ---- Groups by recursive bisection -------------------------------------------

proc bounds {flops} {
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Cuts across the longer side, with flop counts in proportion to the chains
proc bisect {flops chains} {
  if {$chains == 1} {
    return [list $flops]
  }
  lassign [bounds $flops] x0 y0 x1 y1
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set flops [lsort -integer -index $axis $flops]
  set first_chains [expr {$chains / 2}]
  set cut [expr {round(double([llength $flops]) * $first_chains / $chains)}]
  return [concat [bisect [lrange $flops 0 [expr {$cut - 1}]] $first_chains] \
                 [bisect [lrange $flops $cut end] [expr {$chains - $first_chains}]]]
}

# Serpentine through bands along the longer side of the group
proc serpentine {flops units} {
  lassign [bounds $flops] x0 y0 x1 y1
  set along  [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set across [expr {1 - $along}]
  set area   [expr {max(1.0, double($x1 - $x0) * ($y1 - $y0))}]
  set band   [expr {max($units, min(10 * $units, round(sqrt(3.0 * $area / [llength $flops]))))}]
  set start  [expr {$across == 0 ? $x0 : $y0}]
  set bands  {}
  foreach flop $flops {
    dict lappend bands [expr {([lindex $flop $across] - $start) / $band}] $flop
  }
  set order {}
  set forward 1
  foreach key [lsort -integer [dict keys $bands]] {
    set members [lsort -integer -index $along [dict get $bands $key]]
    if {!$forward} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set forward [expr {!$forward}]
  }
  return $order
}

# Flops of one clock net follow each other, in the order of their mean place
# along the serpentine. Gated branches of the tree are balanced only coarsely,
# so each hop between two clock nets is a likely hold fix in shift mode.
proc by_clock_net {order} {
  set members {}
  set rank {}
  set index 0
  foreach flop $order {
    set net [[[lindex $flop 2] findITerm CLK] getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    dict lappend members $name $flop
    dict incr rank $name $index
    incr index
  }
  set keyed {}
  dict for {name flops} $members {
    lappend keyed [list [expr {double([dict get $rank $name]) / [llength $flops]}] $name]
  }
  set result {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend result {*}[dict get $members [lindex $entry 1]]
  }
  return $result
}

set groups [bisect $flops $chains]

# ---- Chains to ports ---------------------------------------------------------

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups west to east meet the scan inputs west to east.
set inputs {}
for {set k 0} {$k < $chains} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "no port scan_in\[$k\]"
  }
  lappend inputs [list [lindex [pin_centre $bterm] 0] $k]
}
set inputs [lsort -integer -index 0 $inputs]
set groups [lsort -command {apply {{a b} {
  set ax [tcl::mathop::+ {*}[lmap flop $a {lindex $flop 0}]]
  set bx [tcl::mathop::+ {*}[lmap flop $b {lindex $flop 0}]]
  expr {double($ax) / [llength $a] < double($bx) / [llength $b] ? -1 : 1}
}}} $groups]

# Removes a constant driver that no longer drives anything
proc drop_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} return
  foreach driver $drivers {
    set master_name [[$driver getMaster] getName]
    if {![string match TIE* $master_name] && ![string match BUF* $master_name]} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      drop_dangling $input
    }
  }
  odb::dbNet_destroy $net
}

set core        [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach group $groups input $inputs {
  set k     [lindex $input 1]
  set order [by_clock_net [serpentine $group $units]]
  set scan_in  [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]

  lassign [pin_centre $scan_in] px py
  lassign [lindex $order 0] fx fy
  lassign [lindex $order end] lx ly
  if {abs($lx - $px) + abs($ly - $py) < abs($fx - $px) + abs($fy - $py)} {
    set order [lreverse $order]
  }

  # Stitch QN to SI
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${k}_$position]
      [$inst findITerm QN] connect $previous
    }
    puts $report "$k $position [$inst getName]"
    incr position
  }

  # The RTL ties scan_out low. The chain's last QN drives the port through a
  # buffer at the pin, because stitching comes after the flow's port buffers.
  set tied [$scan_out getNet]
  $scan_out disconnect
  drop_dangling $tied
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$k]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block scan_out_port_$k]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  lassign [pin_centre $scan_out] px py
  $buffer setLocation [expr {min(max($px, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}] \
                      [expr {min(max($py, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setPlacementStatus PLACED

  puts [format "scan_stitch: chain %2d, %3d flops" $k [llength $order]]
}
close $report
