# ==============================================================================
# spares.tcl
# Spare-cell clusters on a grid and at hotspots
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# ---- Cluster content ---------------------------------------------------------

# AO22 with its own INV stands in for a 2:1 multiplexer, which the kit lacks.
set gate_kinds {
  nand    NAND2x1_ASAP7_75t_L
  nor     NOR2x1_ASAP7_75t_L
  inv     INVx1_ASAP7_75t_L
  xor     XOR2x1_ASAP7_75t_L
  mux     AO22x1_ASAP7_75t_L
  mux_inv INVx1_ASAP7_75t_L
  buf     BUFx2_ASAP7_75t_L
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set tie_master  [$db findMaster TIELOx1_ASAP7_75t_L]

set cluster_width [expr {[$flop_master getWidth] + [$tie_master getWidth]}]
foreach {kind master_name} $gate_kinds {
  set cluster_width [expr {$cluster_width + [[$db findMaster $master_name] getWidth]}]
}
set cluster_area [expr {double($cluster_width) * [$flop_master getHeight] / $units / $units}]

# ---- Standard-cell area ------------------------------------------------------

# Sample points every 2 um along every fourth row stand for the cell area.
set samples {}
set row_index 0
# Without the grid (SPARE_GRID=0), rows that run under a macro give no
# samples there.
set grid [expr {![info exists ::env(SPARE_GRID)] || $::env(SPARE_GRID)}]
set macro_boxes {}
if {!$grid} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
}
foreach row [$block getRows] {
  if {[incr row_index] % 4 != 1} continue
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {2 * $units}]} {
    set inside 0
    foreach macro $macro_boxes {
      if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend samples [list $x $y]
    }
  }
}

# Without the grid, sites are taken only from samples outside the fences, so
# that a cluster is never split by a fence edge.
set free_samples $samples
if {!$grid} {
  set fence_boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set free_samples {}
  foreach sample $samples {
    lassign $sample x y
    set inside 0
    foreach box $fence_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 - 2 * $units && $x <= $x1 + 2 * $units && $y >= $y0 - $units && $y <= $y1 + $units} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend free_samples $sample
    }
  }
}

foreach sample $samples {
  lassign $sample x y
  lappend sample_bins([expr {$x / (32 * $units)}],[expr {$y / (32 * $units)}]) $sample
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# ---- Cluster sites -----------------------------------------------------------

# A cluster is 4 um wide, so centres within 16 um (Manhattan) of every sample
# keep each kind within 20 um of any standard-cell point.
set reach [expr {16 * $units}]
set pitch [expr {16 * $units}]

proc nearest_sample {samples x y} {
  set best {}
  set best_distance {}
  foreach sample $samples {
    lassign $sample sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sample
      set best_distance $distance
    }
  }
  return $best
}

proc covered {sites x y reach} {
  foreach site $sites {
    lassign $site sx sy
    if {abs($sx - $x) + abs($sy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

set core  [$block getCoreArea]
set sites {}
if {$grid} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      set site [nearest_sample $samples $x $y]
      if {[lsearch -exact $sites $site] < 0} {
        lappend sites $site
      }
    }
  }
}

# Without the grid (a level whose rows lie between macros: the top's column,
# strip and channels), the sites start from the diamond lattice of the reach
# (a checkerboard whose diamonds tile the plane, 2 um tighter than the reach
# so that a point moved to its nearest sample still overlaps its neighbours),
# and sites that cover nothing of their own are taken out again.
if {!$grid} {
  set step [expr {$reach - 2 * $units}]
  for {set n 0} {[$core yMin] + $n * $step <= [$core yMax] + $step} {incr n} {
    for {set m [expr {$n % 2}]} {[$core xMin] + $m * $step <= [$core xMax] + $step} {incr m 2} {
      set x [expr {[$core xMin] + $m * $step}]
      set y [expr {[$core yMin] + $n * $step}]
      set site [nearest_sample $free_samples $x $y]
      lassign $site sx sy
      if {abs($sx - $x) + abs($sy - $y) > $reach} continue
      if {[lsearch -exact $sites $site] < 0} {
        lappend sites $site
      }
    }
  }
}

foreach sample $samples {
  if {![covered $sites {*}$sample $reach]} {
    if {$grid} {
      lappend sites $sample
    } else {
      lappend sites [nearest_sample $free_samples {*}$sample]
    }
  }
}

if {!$grid} {
  set bin [expr {2 * $reach}]
  foreach site $sites {
    lassign $site x y
    dict lappend binned [expr {$x / $bin}],[expr {$y / $bin}] $site
  }
  set cover_count [dict create]
  foreach sample $samples {
    lassign $sample x y
    set hits 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$x / $bin + $dx}],[expr {$y / $bin + $dy}]
        if {![dict exists $binned $key]} continue
        foreach site [dict get $binned $key] {
          lassign $site sx sy
          if {abs($sx - $x) + abs($sy - $y) <= $reach} {
            incr hits
          }
        }
      }
    }
    dict set cover_count $sample $hits
  }
  set kept {}
  foreach site [lreverse $sites] {
    lassign $site sx sy
    set own 0
    set mine {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$sx / $bin + $dx}],[expr {$sy / $bin + $dy}]
        if {![info exists sample_bins($key)]} continue
        foreach sample $sample_bins($key) {
          lassign $sample x y
          if {abs($sx - $x) + abs($sy - $y) > $reach} continue
          lappend mine $sample
          if {[dict get $cover_count $sample] <= 1} {
            set own 1
          }
        }
      }
    }
    if {$own} {
      lappend kept $site
    } else {
      foreach sample $mine {
        dict incr cover_count $sample -1
      }
    }
  }
  set sites [lreverse $kept]
}

set grid_clusters [llength $sites]

# ---- Hotspots ----------------------------------------------------------------

# A hotspot is the centre of the cells that a pattern names, or of the
# registers that drive a port (port:NAME). Names are matched without the
# escapes that the netlist puts before brackets.
proc hotspot_centre {block pattern} {
  set insts {}
  if {[regexp {^port:(.*)$} $pattern -> port_pattern]} {
    foreach bterm [$block getBTerms] {
      if {![string match $port_pattern [$bterm getName]] && ![string match "$port_pattern\\\[*" [$bterm getName]]} continue
      set net [$bterm getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend insts [$iterm getInst]
        }
      }
    }
  } else {
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
        lappend insts $inst
      }
    }
  }
  if {![llength $insts]} {
    utl::error FLW 921 "spare hotspot $pattern matches no cell"
  }
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set hotspots {}
foreach pattern $::env(SPARE_HOTSPOTS) {
  lappend hotspots [nearest_sample $samples {*}[hotspot_centre $block $pattern]]
}
foreach hotspot $hotspots {
  lappend sites $hotspot
}

# Further clusters beside the hotspots, then between grid sites, until the
# spares reach their share of the cell area.
set target_area [expr {$::env(SPARE_SHARE) * $cell_area}]
set offset [expr {6 * $units}]
set round 1
while {[llength $sites] * $cluster_area < $target_area} {
  foreach hotspot $hotspots {
    lassign $hotspot hx hy
    lappend sites [nearest_sample $samples [expr {$hx + $round * $offset}] $hy]
  }
  incr round
  if {$round > 40} break
}

# ---- Cluster cells -----------------------------------------------------------

proc row_at {block y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return [lindex [$block getRows] 0]
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}

set index 0
set untouchable {}
foreach site $sites {
  lassign $site x y
  set row [row_at $block $y]
  set x [expr {$x - $cluster_width / 2}]
  set y [[$row getBBox] yMin]
  set prefix spare_$index

  set low [odb::dbNet_create $block ${prefix}_low]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  [$tie findITerm L] connect $low
  set placed [list $tie]

  foreach {kind master_name} $gate_kinds {
    set gate [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend placed $gate
  }

  set flop [odb::dbInst_create $block $flop_master ${prefix}_flop]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D]   connect $low
  [$flop findITerm SE]  connect $scan_enable
  lappend placed $flop

  foreach inst $placed {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$inst ne $flop} {
      lappend untouchable $inst
    }
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  incr index
}

# Global connections skip dont_touch cells, so the supplies are joined first.
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}

puts [format "spares: %d clusters (%d on the grid, %d hotspots), %.1f um2, %.2f%% of %.0f um2" \
  $index $grid_clusters [llength $hotspots] [expr {$index * $cluster_area}] \
  [expr {100.0 * $index * $cluster_area / $cell_area}] $cell_area]
