# ==============================================================================
# regions.tcl
# Fences for the top's logic beside the lane column
# ==============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ---- Groups of registers -----------------------------------------------------

# Registers are found by their RTL names. The reset registers stay outside
# every fence, beside the rst_n pin.
proc register_group {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^u_distributor\.g_holder\[(\d+)\]} $name -> lane]} {
    return holder_$lane
  }
  if {[regexp {^g_east\[(\d+)\]} $name -> lane]} {
    return east_$lane
  }
  if {[regexp {^(u_input|u_ready)\.} $name]} {
    return input
  }
  if {[regexp {^u_parser\.} $name]} {
    return parser
  }
  if {[regexp {^u_status\.} $name]} {
    return status
  }
  return ""
}

# ---- Logic cones -------------------------------------------------------------

# Each gate joins the group of the registers that it feeds. A gate that feeds
# several groups (beat bus repeaters, destination decode) joins the input
# registers.
set member [dict create]
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set group [register_group [$inst getName]]
  if {$group eq ""} continue
  dict set member $inst $group
  lappend pending $inst $group
}

while {[llength $pending]} {
  set next {}
  foreach {inst group} $pending {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set gate [$driver getInst]
      set master [$gate getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      if {[dict exists $member $gate]} {
        set previous [dict get $member $gate]
        if {$previous eq $group || $previous eq "input"} continue
        set group_here input
      } else {
        set group_here $group
      }
      dict set member $gate $group_here
      lappend next $gate $group_here
    }
  }
  set pending $next
}

set group_area [dict create]
dict for {inst group} $member {
  set master [$inst getMaster]
  dict incr group_area $group [expr {[$master getWidth] * [$master getHeight]}]
}

# ---- West column -------------------------------------------------------------

set margin      6.0
set column_gap  4.0
set density     0.60
set fence_space 1.08

# The parser is planned at 40%. At 60% (run 020) and 45% (run 021) the
# detailed router's markers gathered in its fence, most at its west
# corners, where the beat bus to the holders passes it.
set parser_density 0.40

set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane_(\d+)$} [$inst getName] -> index]} {
    lappend lanes [list $index [$inst getBBox]]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set lane_west  [[lindex $lanes 0 1] xMin]
set lane_east  [[lindex $lanes 0 1] xMax]
set lane_south [[lindex $lanes end 1] yMin]
set lane_north [[lindex $lanes 0 1] yMax]

set west_x0 [expr {[$die xMin] + round($margin * $units)}]
set west_x1 [expr {$lane_west - round($column_gap * $units)}]
set east_x0 [expr {$lane_east + round($column_gap * $units)}]
set east_x1 [expr {[$die xMax] - round($margin * $units)}]
set west_x0 [expr {[$core xMin] + (($west_x0 - [$core xMin]) / $site_width) * $site_width}]
set west_x1 [expr {[$core xMin] + (($west_x1 - [$core xMin]) / $site_width) * $site_width}]
set east_x0 [expr {[$core xMin] + (($east_x0 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
set east_x1 [expr {[$core xMin] + (($east_x1 - [$core xMin]) / $site_width) * $site_width}]
set west_width [expr {$west_x1 - $west_x0}]

proc to_row {y core row_height} {
  return [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
}

proc fence_height {area density width row_height} {
  set height [expr {double($area) / $density / $width}]
  return [expr {int(ceil($height / $row_height)) * $row_height}]
}

set space [expr {round($fence_space * $units)}]
set boxes [dict create]

# Input stripe along the west edge, as tall as the stream pins at their
# pitch, so that each input and skid register faces its pin. The holders,
# parser and status take the rest of the column east of it.
set stream_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^s_axis_t(data|keep|user|dest|last|valid)} [$bterm getName]]} {
    incr stream_count
  }
}
set middle [expr {($lane_south + $lane_north) / 2}]
set input_x1 [expr {$west_x0 + round($::env(INPUT_WIDTH) * $units)}]
set input_x1 [expr {[$core xMin] + (($input_x1 - [$core xMin]) / $site_width) * $site_width}]
set height [expr {round(($stream_count * $::env(STREAM_PIN_PITCH) + 2.0) * $units)}]
set height [expr {int(ceil(double($height) / $row_height)) * $row_height}]
set y0 [to_row [expr {$middle - $height / 2}] $core $row_height]
dict set boxes input [list [list $west_x0 $y0 $input_x1 [expr {$y0 + $height}]]]
puts [format "input stripe %.2f x %.2f um, %.0f%% planned for its registers" \
  [expr {double($input_x1 - $west_x0) / $units}] [expr {double($height) / $units}] \
  [expr {100.0 * [dict get $group_area input] / (double($input_x1 - $west_x0) * $height)}]]

set holder_x0 [expr {$input_x1 + 2 * $space}]
set holder_x0 [expr {[$core xMin] + (($holder_x0 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
set holder_width [expr {$west_x1 - $holder_x0}]

# Holders beside their lanes
set holders [dict create]
foreach entry $lanes {
  lassign $entry index box
  set height [fence_height [dict get $group_area holder_$index] $density $holder_width $row_height]
  set y0 [to_row [expr {([$box yMin] + [$box yMax] - $height) / 2}] $core $row_height]
  dict set holders holder_$index [list [list $holder_x0 $y0 $west_x1 [expr {$y0 + $height}]]]
}
set boxes [dict merge $boxes $holders]

# Free bands of the holder side, nearest the middle first
proc free_bands {boxes side middle y_limit space} {
  set edges {}
  dict for {group list} $boxes {
    foreach box $list {
      lappend edges [list [lindex $box 1] [lindex $box 3]]
    }
  }
  lappend edges [list $y_limit $y_limit]
  set edges [lsort -integer -index 0 $edges]
  set bands {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set y0 [expr {[lindex $edges $i 1] + $space}]
    set y1 [expr {[lindex $edges [expr {$i + 1}] 0] - $space}]
    if {$y1 <= $y0} continue
    if {($side eq "north" && $y1 > $middle) || ($side eq "south" && $y0 < $middle)} {
      lappend bands [list $y0 $y1]
    }
  }
  if {$side eq "south"} {
    set bands [lreverse $bands]
  }
  return $bands
}

# Parser across the middle, where the beat bus leaves the input stripe
set parser_need [expr {double([dict get $group_area parser]) / $parser_density / $holder_width}]
set parser_height [expr {int(ceil($parser_need / $row_height)) * $row_height}]
set parser_box {}
foreach band [free_bands $holders north $middle [$core yMax] [expr {2 * $space}]] {
  lassign $band y0 y1
  if {$y1 - $y0 < $parser_height} continue
  set y0 [to_row [expr {max($y0, min($middle - $parser_height / 2, $y1 - $parser_height))}] $core $row_height]
  set parser_box [list $holder_x0 $y0 $west_x1 [expr {$y0 + $parser_height}]]
  break
}
if {$parser_box eq ""} {
  utl::error FLW 952 "no free band of the holder side holds the parser ([expr {$parser_height / $units}] um)"
}
dict set boxes parser [list $parser_box]

# Status south of the input stripe, full column width, beside its pins
set height [fence_height [dict get $group_area status] $density [expr {$west_x1 - $west_x0}] $row_height]
set input_y0 [lindex [dict get $boxes input] 0 1]
set status_band {}
foreach band [free_bands $holders south $input_y0 [$core yMin] $space] {
  lassign $band y0 y1
  set y1 [expr {min($y1, $input_y0 - $space)}]
  if {$y1 - $y0 >= $height} {
    set status_band [list $y0 $y1]
    break
  }
}
if {$status_band eq ""} {
  utl::error FLW 953 "no free band south of the input stripe holds the status fence"
}
lassign $status_band y0 y1
set y1 [expr {$y0 + (($y1 - $y0) / $row_height) * $row_height}]
dict set boxes status [list [list $west_x0 [expr {$y1 - $height}] $west_x1 $y1]]

# ---- East strip --------------------------------------------------------------

# East port registers beside their lane, the channels left free
foreach entry $lanes {
  lassign $entry index box
  dict set boxes east_$index [list [list $east_x0 [to_row [$box yMin] $core $row_height] \
                                        $east_x1 [to_row [$box yMax] $core $row_height]]]
}

# ---- Fences ------------------------------------------------------------------

dict for {group list} $boxes {
  set region [odb::dbRegion_create $block $group]
  $region setRegionType EXCLUSIVE
  set capacity 0
  foreach box $list {
    odb::dbBox_create $region {*}$box
    set capacity [expr {$capacity + double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
  }
  set fence [odb::dbGroup_create $region $group]
  set count 0
  dict for {inst inst_group} $member {
    if {$inst_group eq $group} {
      $fence addInst $inst
      incr count
    }
  }
  set first [lindex $list 0]
  puts [format "fence %-9s %5d cells %7.1f um2 %5.1f%%  y %7.2f to %7.2f%s" $group $count \
    [expr {double([dict get $group_area $group]) / $units / $units}] \
    [expr {100.0 * [dict get $group_area $group] / $capacity}] \
    [expr {double([lindex $first 1]) / $units}] [expr {double([lindex $list end 3]) / $units}] \
    [expr {[llength $list] > 1 ? " in [llength $list] boxes" : ""}]]
}

# ---- Gaps and channels -------------------------------------------------------

# The gaps beside the lane column and the channels get no placement blockage,
# soft or hard. The global placer counts every blockage as fixed area inside
# each fence, reads a negative utilization and diverges (GPL-0305). Only
# ungrouped cells (port buffers, reset registers, ties) can reach them anyway.
