# ==============================================================================
# spares_check.tcl
# Spare area, reach, clocks and chains of a level
# ==============================================================================

source [file join [file dirname [info script]] results.tcl]

set tree         [expr {bool($::env(CHECK_TREE))}]
set clock_port   $::env(CHECK_CLOCK)
set area_limit   [expr {double($::env(SPARE_AREA_LIMIT))}]
set reach_limit  [expr {double($::env(SPARE_REACH))}]
set sample_pitch [expr {double($::env(SPARE_SAMPLE_PITCH))}]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set pitch [expr {round($sample_pitch * $units)}]
set reach [expr {round($reach_limit * $units)}]
if {[$block findBTerm $clock_port] eq "NULL" || $pitch <= 0 || $reach <= 0} {
  error "clock port $clock_port, sample pitch or reach is not usable"
}

# ---- Spares by set and kind --------------------------------------------------

# The spare script names each cell spare_<set>_<kind>. A cell counts as a
# spare only on the master that its kind calls for.
set kind_masters {
  nand    {^NAND2x}
  nor     {^NOR2x}
  inv     {^INVx}
  xor     {^XOR2x}
  mux     {^AO22x1_}
  mux_inv {^INVx}
  buf     {^BUFx}
  flop    {^SDFHx1_}
}
set kind_titles {
  nand NAND2
  nor  NOR2
  inv  INV
  xor  XOR2
  mux  "MUX2 (AO22x1 and INV)"
  buf  BUF
  flop SDFHx1
}

set cell_area     0.0
set spare_area    0.0
set tie_area      0.0
set spare_cells   0
set wrong_master  {}
set sets          {}
set macro_boxes   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_boxes [$inst getBBox]
    continue
  }
  if {[is_fill $master]} continue
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> set_index kind]} continue
  if {$kind eq "tie"} {
    set tie_area [expr {$tie_area + [area_um2 $master]}]
    continue
  }
  if {![dict exists $kind_masters $kind]} continue
  if {![regexp [dict get $kind_masters $kind] [$master getName]]} {
    lappend wrong_master "[$inst getName] ([$master getName])"
    continue
  }
  set member($set_index,$kind) $inst
  dict set sets $set_index 1
  incr spare_cells
  set spare_area [expr {$spare_area + [area_um2 $master]}]
}

result "spare sets"                    [dict size $sets]              none REPORT
result "spare cells"                   $spare_cells                   none REPORT
result "spare cells on another master" [llength $wrong_master]        "exactly 0" \
  [verdict [expr {[llength $wrong_master] == 0}]]
foreach name [lrange $wrong_master 0 4] {
  puts "  another master: $name"
}

# ---- Area --------------------------------------------------------------------

result "spare area" [format "%.1f um2" $spare_area] none REPORT
result "cell area"  [format "%.1f um2" $cell_area]  none REPORT
if {$cell_area <= 0.0} {
  result "spare share of cell area" "not measured" [format "at least %.2f %%" $area_limit] FAIL
} else {
  set share [expr {100.0 * $spare_area / $cell_area}]
  result "spare share of cell area" [format "%.2f %%" $share] [format "at least %.2f %%" $area_limit] \
    [verdict [expr {$share >= $area_limit}]]

  # The tie cell of each set holds the inputs low and is not a spare gate.
  set with_ties [expr {100.0 * ($spare_area + $tie_area) / $cell_area}]
  result "spare share with tie cells" [format "%.2f %%" $with_ties] none REPORT
}

# ---- Spare sites -------------------------------------------------------------

# A multiplexer spare stands at its AO22 and needs the inverter of its own set.
# Sites are binned at the reach, so any spare within reach lies in the
# point's bin or a neighbour.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach set_index [dict keys $sets] {
  foreach kind [dict keys $kind_titles] {
    if {![info exists member($set_index,$kind)]} continue
    if {$kind eq "mux" && ![info exists member($set_index,mux_inv)]} continue
    lassign [centre $member($set_index,$kind)] x y
    lappend sites($kind) [list $x $y]
    lappend binned($kind,[expr {$x / $reach}],[expr {$y / $reach}]) [list $x $y]
  }
}

proc nearest {kind x y} {
  upvar #0 sites sites binned binned reach reach
  set bin_x [expr {$x / $reach}]
  set bin_y [expr {$y / $reach}]
  set best ""
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key $kind,[expr {$bin_x + $i}],[expr {$bin_y + $j}]
      if {![info exists binned($key)]} continue
      foreach site $binned($key) {
        lassign $site sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
        }
      }
    }
  }
  if {$best ne "" && $best <= $reach} {
    return $best
  }
  if {![info exists sites($kind)]} {
    return ""
  }
  foreach site $sites($kind) {
    lassign $site sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# ---- Sample points -----------------------------------------------------------

# Points on a grid over the core that fall inside a row and outside every
# macro or hardened block stand for the standard-cell area.
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
}

proc in_macro {x y} {
  upvar #0 macro_boxes macro_boxes
  foreach box $macro_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set samples {}
set x_start [expr {[$core xMin] + $pitch / 2}]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  array unset taken
  dict for {band spans} $row_spans {
    lassign $band y0 y1
    if {$y < $y0 || $y >= $y1} continue
    foreach span $spans {
      lassign $span x0 x1
      set steps [expr {max(0, ($x0 - $x_start + $pitch - 1) / $pitch)}]
      for {set x [expr {$x_start + $steps * $pitch}]} {$x <= $x1} {incr x $pitch} {
        if {[info exists taken($x)] || [in_macro $x $y]} continue
        set taken($x) 1
        lappend samples [list $x $y]
      }
    }
  }
}

result "sample points" [format "%d at %.1f um" [llength $samples] $sample_pitch] \
  "at least 1" [verdict [expr {[llength $samples] > 0}]]

# ---- Reach -------------------------------------------------------------------

# Distances are Manhattan, from a point to the centre of the spare.
foreach {kind title} $kind_titles {
  set worst 0
  set worst_point {}
  set far 0
  set missing [expr {![info exists sites($kind)]}]
  if {!$missing} {
    foreach sample $samples {
      set distance [nearest $kind {*}$sample]
      if {$distance > $reach} {
        incr far
      }
      if {$distance > $worst} {
        set worst $distance
        set worst_point $sample
      }
    }
  }
  set limit [format "at most %.1f um" $reach_limit]
  if {$missing || ![llength $samples]} {
    result "reach to spare $title" [expr {$missing ? "no spare" : "no point"}] $limit FAIL
    continue
  }
  result "reach to spare $title" [format "%.2f um" [expr {double($worst) / $units}]] $limit \
    [verdict [expr {$worst <= $reach}]]
  if {$far > 0} {
    lassign $worst_point x y
    puts [format "  points beyond %.1f um from a spare %s: %d, the worst at (%.2f, %.2f)" \
      $reach_limit $title $far [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
}

# ---- Clock pins of spare flops -----------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A clock net leads back to the clock port through buffers and clock gates.
proc reaches_clock {net} {
  upvar #0 clock_port clock_port
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $clock_port} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    switch -regexp -- [[$inst getMaster] getName] {
      {^(BUF|HB)} { set net [[$inst findITerm A] getNet] }
      {^ICG}      { set net [[$inst findITerm CLK] getNet] }
      default     { return 0 }
    }
  }
  return 0
}

# After the tree a spare flop must hang on a leaf, a clock net driven by a
# clock buffer or a clock gate. Before it, its clock pin must reach the port.
set off_clock {}
set flops {}
foreach set_index [dict keys $sets] {
  if {![info exists member($set_index,flop)]} continue
  set flop $member($set_index,flop)
  lappend flops $flop
  set net [[$flop findITerm CLK] getNet]
  set on_clock [reaches_clock $net]
  if {$on_clock && $tree} {
    set driver [net_driver $net]
    set on_clock [expr {$driver ne "" && [$net getSigType] eq "CLOCK" &&
                        [regexp {^(BUF|HB|ICG)} [[[$driver getInst] getMaster] getName]]}]
  }
  if {!$on_clock} {
    lappend off_clock [$flop getName]
  }
}
set figure [expr {$tree ? "spare flops off tree leaves" : "spare flops off the clock"}]
result $figure [format "%d of %d" [llength $off_clock] [llength $flops]] "exactly 0" \
  [verdict [expr {[llength $flops] > 0 && [llength $off_clock] == 0}]]
foreach name [lrange $off_clock 0 4] {
  puts "  off the clock: $name"
}

# ---- Scan chains of spare flops ----------------------------------------------

# Chains are walked from every scan input port, through the buffers and
# inverters that repair may have put between stages.
set pending {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lreplace $pending end end]
  if {$net eq "NULL" || [info exists walked([$net getName])]} continue
  set walked([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      set chained([$inst getName]) 1
      lappend pending [[$inst findITerm QN] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

set off_chain {}
foreach flop $flops {
  if {![info exists chained([$flop getName])]} {
    lappend off_chain [$flop getName]
  }
}
result "spare flops off scan chains" [format "%d of %d" [llength $off_chain] [llength $flops]] "exactly 0" \
  [verdict [expr {[llength $flops] > 0 && [llength $off_chain] == 0}]]
foreach name [lrange $off_chain 0 4] {
  puts "  off the chains: $name"
}

finish spares_check
