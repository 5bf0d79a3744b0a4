# ==============================================================================
# region_dump.tcl
# Cell density, fences, pins and congestion of a die strip
# ==============================================================================

# ---- Congestion markers ------------------------------------------------------

# A missing or unreadable report stops the dump, so that no picture is
# drawn without its congestion. Only "none" leaves the markers out.
set report $::env(REGION_CONGESTION)
set markers {}
if {$report ne "none"} {
  if {![file readable $report]} {
    utl::error FLW 991 "congestion report $report not found"
  }
  set stream [open $report]
  set entries 0
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> direction]} {
      incr entries
      set overflow ""
    } elseif {[regexp {^\tsrcs:} $line]} {
    } elseif {[regexp {^\tcomment: capacity:\d+ usage:\d+ overflow:(\d+)$} $line -> overflow]} {
    } elseif {[regexp {^\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} \
                 $line -> mx0 my0 mx1 my1 layer]} {
      if {$overflow eq "" || [llength $markers] != $entries - 1} {
        utl::error FLW 992 "$report:$number: box without its violation and overflow"
      }
      lappend markers [list $direction $overflow $mx0 $my0 $mx1 $my1]
    } else {
      utl::error FLW 993 "$report:$number: unparsed line: $line"
    }
  }
  close $stream
  if {[llength $markers] != $entries} {
    utl::error FLW 994 "$report: [llength $markers] boxes for $entries violations"
  }
}

# ---- Database ----------------------------------------------------------------

read_db $::env(REGION_ODB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set x0  [expr {round($::env(REGION_X0) * $units)}]
set x1  [expr {round($::env(REGION_X1) * $units)}]
set y0  [$die yMin]
set y1  [$die yMax]
set bin [expr {round($::env(REGION_BIN) * $units)}]
set columns [expr {($x1 - $x0 + $bin - 1) / $bin}]
set rows    [expr {($y1 - $y0 + $bin - 1) / $bin}]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

# Overlap of a box with the bins, added into the named array
proc spread {name bx0 by0 bx1 by1} {
  upvar $name area
  global x0 x1 y0 y1 bin
  set bx0 [expr {max($bx0, $x0)}]
  set bx1 [expr {min($bx1, $x1)}]
  set by0 [expr {max($by0, $y0)}]
  set by1 [expr {min($by1, $y1)}]
  if {$bx1 <= $bx0 || $by1 <= $by0} return
  for {set i [expr {($bx0 - $x0) / $bin}]} {$x0 + $i * $bin < $bx1} {incr i} {
    set left  [expr {max($bx0, $x0 + $i * $bin)}]
    set right [expr {min($bx1, $x0 + ($i + 1) * $bin)}]
    for {set j [expr {($by0 - $y0) / $bin}]} {$y0 + $j * $bin < $by1} {incr j} {
      set bottom [expr {max($by0, $y0 + $j * $bin)}]
      set top    [expr {min($by1, $y0 + ($j + 1) * $bin)}]
      set key $i,$j
      if {![info exists area($key)]} {
        set area($key) 0
      }
      set area($key) [expr {$area($key) + double($right - $left) * ($top - $bottom)}]
    }
  }
}

# ---- Cells and macros --------------------------------------------------------

# Fillers are left out, so that a routed database shows its logic. Every
# other cell must be placed.
array set cell_area {}
array set macro_area {}
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] >= $x1 || [$box xMax] <= $x0} continue
  if {[$master isBlock]} {
    spread macro_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [expr {min([$box xMax], $x1)}] [$box yMax]]
  } else {
    spread cell_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
if {$unplaced} {
  utl::error FLW 995 "$unplaced cells of [$block getName] are not placed"
}

# ---- Dump --------------------------------------------------------------------

set stream [open $::env(REGION_DUMP) w]
puts $stream "# Written by flow/scripts/region_dump.tcl"
puts $stream "database $::env(REGION_ODB)"
puts $stream "congestion $report"
puts $stream "window [microns $x0] [microns $y0] [microns $x1] [microns $y1] [microns $bin]"

# Density is the cell area over the bin area that no macro covers.
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set key $i,$j
    if {![info exists cell_area($key)]} continue
    set free [expr {double(min($x1, $x0 + ($i + 1) * $bin) - ($x0 + $i * $bin)) \
                     * (min($y1, $y0 + ($j + 1) * $bin) - ($y0 + $j * $bin))}]
    if {[info exists macro_area($key)]} {
      set free [expr {$free - $macro_area($key)}]
    }
    if {$free < 0.1 * $bin * $bin} continue
    puts $stream [format "bin %d %d %.3f" $i $j [expr {$cell_area($key) / $free}]]
  }
}

foreach macro $macros {
  lassign $macro name mx0 my0 mx1 my1
  puts $stream "macro $name [microns $mx0] [microns $my0] [microns $mx1] [microns $my1]"
}

foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {[$box xMin] >= $x1} continue
    puts $stream [join [list region [$region getName] [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]]
  }
}

# The input fence is taken away after global placement; later databases
# draw the stripe from the extent of its registers.
if {[$block findRegion input] eq "NULL"} {
  set box {}
  foreach inst [$block getInsts] {
    if {![string match {u_input.*} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set b [$inst getBBox]
    if {$box eq ""} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box bx0 by0 bx1 by1
      set box [list [expr {min($bx0, [$b xMin])}] [expr {min($by0, [$b yMin])}] \
                    [expr {max($bx1, [$b xMax])}] [expr {max($by1, [$b yMax])}]]
    }
  }
  if {$box ne ""} {
    lassign $box bx0 by0 bx1 by1
    puts $stream [join [list region input [microns $bx0] [microns $by0] [microns $bx1] [microns $by1]]]
  }
}

foreach bterm [$block getBTerms] {
  if {![string match s_axis_t* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] >= $x1} continue
      puts $stream [join [list pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]]
    }
  }
}

foreach marker $markers {
  puts $stream "marker [join $marker]"
}
close $stream
